# ==========================================================================
# synth.tcl : top synthesis keeping the units' hierarchy
# ==========================================================================
# The partition's script (flow/common/synth.tcl) with two changes. The
# top's units (SYNTH_KEEP_MODULES) stay modules, so that every one of their
# cells carries the unit's instance name and the placement regions hold the
# gates as well as the registers. And the clock gates' test enables are
# left tied low here; the flow joins them to scan_en with the scan flops
# (scan.tcl), because a port of the top is not reachable inside a unit.
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

set synth_args [env_var_or_empty SYNTH_ARGS]

# --------------------------------------------------------------------------
# Generic synthesis, flattened below the units
# --------------------------------------------------------------------------
foreach module $::env(SYNTH_KEEP_MODULES) {
  setattr -mod -set keep_hierarchy 1 $module
}
synth -flatten -run :fine {*}$synth_args

# Stop early on an inferred memory that should have been an SRAM
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# Register names follow the RTL
renames -wire
opt -purge

# --------------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------------
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$::env(CLOCK_GATE_CELL)

# --------------------------------------------------------------------------
# Technology mapping
# --------------------------------------------------------------------------
if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}

dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
if { $::env(SYNTH_INSBUF) } {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# --------------------------------------------------------------------------
# Reports and netlist
# --------------------------------------------------------------------------
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
