# MURPHI MODELS OF THE ORDERING PROTOCOL

MODEL_SRC := model/murphi
MODEL_OUT := $(BUILD)/model
MODEL_NAMES := release_messages release_pipeline
MODEL_BAD := $(sort $(wildcard $(MODEL_SRC)/bad/*.patch))
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_RUN := MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) $(MODEL_SRC)/run_model.sh

model-tools:
	@command -v rumur > /dev/null || { echo "model: rumur is missing, install it with 'apt-get install -y rumur'"; exit 1; }
	@command -v cc > /dev/null || { echo "model: cc is missing, install a C compiler"; exit 1; }
	@command -v timeout > /dev/null || { echo "model: timeout (coreutils) is missing"; exit 1; }
	@command -v patch > /dev/null || { echo "model: patch is missing, install it with 'apt-get install -y patch'"; exit 1; }

# Each model runs alone, so the thread count stays at MODEL_THREADS.
model: model-tools
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  $(MODEL_RUN) $(MODEL_SRC)/$$name.m $(MODEL_OUT) || status=1; \
	done; \
	exit $$status

# Every broken variant must fail with the error that its patch names.
model-selftest: model-tools
	@test -n "$(MODEL_BAD)" || { echo "model-selftest: no broken variants in $(MODEL_SRC)/bad"; exit 1; }
	@mkdir -p $(MODEL_OUT)/bad
	@status=0; \
	for bad in $(MODEL_BAD); do \
	  variant=$$(basename $$bad .patch); \
	  base=$${variant%%-*}; \
	  expected=$$(sed -n 's/^Expected failure: //p' $$bad); \
	  if [ -z "$$expected" ]; then echo "FAIL $$variant: no 'Expected failure:' line"; status=1; continue; fi; \
	  cp $(MODEL_SRC)/$$base.m $(MODEL_OUT)/bad/$$variant.m; \
	  if ! (cd $(MODEL_OUT)/bad && patch -s --no-backup-if-mismatch $$variant.m) < $$bad > $(MODEL_OUT)/bad/$$variant.patch.log 2>&1; then \
	    echo "FAIL $$variant: patch does not apply to $$base.m"; status=1; continue; \
	  fi; \
	  $(MODEL_RUN) $(MODEL_OUT)/bad/$$variant.m $(MODEL_OUT)/bad "$$expected" || status=1; \
	done; \
	exit $$status

.PHONY: model model-selftest model-tools
