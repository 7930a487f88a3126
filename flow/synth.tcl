source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# GENERIC SYNTHESIS
# Register arrays are mapped to flops one word at a time, before the memory passes can merge their words.
# Merged, an array's flops were named as bits of a single word (valid_bits[0][2047]), which no RTL register
# matches by name.
synth -flatten -top $::env(DESIGN_NAME) -run :coarse {*}$::env(SYNTH_ARGS)
yosys proc
flatten
memory_map
synth -flatten -top $::env(DESIGN_NAME) -run coarse:fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print

# Registers keep the names of the wires that they drive, so that equivalence matches them.
splitnets
yosys rename -wire
opt -purge

# CLOCK GATES
# One gate for each enable of eight or more flops. The test enable is tied low here and joined to scan_en
# by the scan step.
clockgate -pos ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG) ENA:CLK:GCLK -tie_lo SE -min_net_size 8
opt_clean

# FLOPS
# dfflibmap takes the first library that has a match, so the flops are of the first Vt.
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# LOGIC
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
