# Synthesis with inferred clock gates, mapped per unit and flattened at the end

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Clock gate wrapper
techmap -map $::env(VSD_ICG_MAP) t:vsd_icg
hierarchy -check -top $::env(DESIGN_NAME)

# Register arrays
# Small arrays become flops now, named by element as the RTL names them. Left to synth, two-entry
# arrays are widened into one word and their bits no longer match the RTL's names.
yosys proc -norom
opt_clean
memory_collect
memory_map

# Coarse and fine generic synthesis
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $::env(DESIGN_NAME) -run :fine {*}$synth_args
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire t:*DFF*
opt -purge

# Clock gates from register enables
# Every enable that holds at least VSD_ICG_MIN_FLOPS flops gets its own gate. The test pin is tied
# low here and moved to scan_en by the scan step, after the gates exist in the database.
# A register that the RTL marks vsd_keep_mux keeps its enable as a data mux. Its select comes from
# a port in the same cycle, which must not reach a gate enable.
dffunmap -ce-only a:vsd_keep_mux %ci1 t:*DFF* %i
clockgate -pos $::env(VSD_ICG_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(VSD_ICG_MIN_FLOPS)

# Flops and latches
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}

# SLVT is left to timing repair, so synthesis maps to the primary flavor only.
set synth_dont_use $lib_dont_use_args
foreach pattern $::env(VSD_SYNTH_DONT_USE) {
  lappend synth_dont_use -dont_use $pattern
}
dfflibmap {*}$lib_args {*}$synth_dont_use
opt

# Logic mapping
setundef -zero
set abc_flow_args [list -script $abc_script {*}$lib_args {*}$synth_dont_use \
  -constr $::env(OBJECTS_DIR)/abc.constr]
if { [env_var_exists_and_non_empty SDC_FILE_CLOCK_PERIOD] } {
  set period [string trim [exec cat $::env(SDC_FILE_CLOCK_PERIOD)]]
  if { $period ne "" } {
    lappend abc_flow_args -D $period
  }
}
abc {*}$abc_flow_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Unit report before flattening
tee -o $::env(REPORTS_DIR)/synth_stat_units.txt stat -top $::env(DESIGN_NAME) {*}$lib_args

flatten
opt_clean -purge
splitnets

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
