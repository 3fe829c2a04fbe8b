source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE
# The coarse step's port sharing merges a memory's constant-address writes
# into wide ports, so the release engine's per-context heads and counters
# came out named after 32-word ports, and sign-off's rtl check paired them
# with the wrong contexts. Mapping memories word by word first keeps each
# word's name.
if {[env_var_equals RAU_SYNTH_MEMORY_WORDS 1]} {
  yosys proc
  yosys flatten
  yosys memory -nowiden
}
synth -flatten -top $::env(DESIGN_NAME) -run :fine

# FINE
# The Kogge-Stone map keeps the 16-bit sequence compares and counters off ripple carries.
synth -top $::env(DESIGN_NAME) -run fine:check -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# CLOCK GATES
# Registers that share an enable get one ICG ahead of dfflibmap. SE is tied
# low here and moved onto scan_en by the scan swap on the database.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(RAU_CLOCK_GATE_MIN_FLOPS)

# REGISTER NAMES
splitnets
yosys rename -wire t:\$_*DFF*
yosys rename -wire t:\$_DLATCH*

# FLOPS
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap -liberty [lindex $::env(WC_NLDM_DFF_LIB_FILE) 0] {*}$lib_dont_use_args
opt
setundef -zero

# SYNCHRONIZER STAGES
# A stage takes the name of whatever wire it drives, so mark every flop of
# rau_sync2 by its source line; the scan swap leaves the marked flops plain.
foreach entry [tee -q -s result.string select -list t:DFFHQN* a:src=*rau_sync2.sv* %i] {
  lassign [split $entry /] module cell
  yosys cd $module
  yosys rename $cell ${cell}_sync2
  yosys cd ..
}

# GATES
foreach pattern [env_var_or_empty RAU_ABC_DONT_USE] {
  lappend abc_args -dont_use $pattern
}
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
