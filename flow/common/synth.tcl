source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Generic synthesis, flat
synth -flatten -top $::env(DESIGN_NAME) {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Register-level clock gates
#
# Each set of registers that shares an enable gets one gate. Its test enable is tied low
# here and joined to test_mode by the scan swap after floorplan, as in the wrappers' gates.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE

# Flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Logic, mapped for delay at the slow corner
#
# ABC left free took SLVT for a third of the cells, over the plan's 28%. It maps to LVT
# and RVT here, and repair after placement takes SLVT where a path needs it.
abc {*}$abc_args -dont_use *_ASAP7_75t_SL
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
