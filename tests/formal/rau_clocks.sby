[tasks]
safety proof
progress proof window
anyselect proof
anysafety proof
detect proof
reach window

[options]
proof: mode prove
reach: mode cover
reach: depth 120
multiclock on

[engines]
proof: abc pdr
reach: smtbmc yices

[script]
safety: read_slang rau_sync2_meta.sv asap7_cell_models.sv rau_clk_switch.sv rau_clocks.sv rau_icg.sv rau_clkor2.sv rau_clkmux2.sv rau_rst_sync_meta.sv rau_clocks_formal.sv --top rau_clocks_formal
anyselect: read_slang -D SELECT_FREE -D SYNC_WINDOW=8 rau_sync2_meta.sv asap7_cell_models.sv rau_clk_switch.sv rau_clocks.sv rau_icg.sv rau_clkor2.sv rau_clkmux2.sv rau_rst_sync_meta.sv rau_clocks_formal.sv --top rau_clocks_formal
anysafety: read_slang -D SELECT_FREE rau_sync2_meta.sv asap7_cell_models.sv rau_clk_switch.sv rau_clocks.sv rau_icg.sv rau_clkor2.sv rau_clkmux2.sv rau_rst_sync_meta.sv rau_clocks_formal.sv --top rau_clocks_formal
detect: read_slang -D DETECT -G HALF_MIN_A=2 -G HALF_MAX_A=2 -G WINDOW=4 -G OVERLAP_EDGES=8 rau_sync2_meta.sv asap7_cell_models.sv rau_clk_switch.sv rau_clocks.sv rau_icg.sv rau_clkor2.sv rau_clkmux2.sv rau_rst_sync_meta.sv rau_clocks_formal.sv --top rau_clocks_formal
# Eight ticks is the longest cclk_a period, which bounds every crossing into
# a first stage.
window: read_slang -D SYNC_WINDOW=8 rau_sync2_meta.sv asap7_cell_models.sv rau_clk_switch.sv rau_clocks.sv rau_icg.sv rau_clkor2.sv rau_clkmux2.sv rau_rst_sync_meta.sv rau_clocks_formal.sv --top rau_clocks_formal
setundef -undriven -anyseq
prep -top rau_clocks_formal
formalff -clk2ff w:tick %co:+[CLK] w:tick %d

[files]
rau_sync2_meta.sv
asap7_cell_models.sv
rau_clocks_formal.sv
../../rtl/top/rau_clocks.sv
../../rtl/top/rau_clk_switch.sv
../../rtl/lib/rau_icg.sv
../../rtl/lib/rau_clkor2.sv
../../rtl/lib/rau_clkmux2.sv
rau_rst_sync_meta.sv
