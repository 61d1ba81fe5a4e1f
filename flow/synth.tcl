# Yosys synthesis of rfi_top, run by ORFS in place of its own synth.tcl
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse synthesis, keeping every module so that cells carry their unit's name
synth -run :coarse
yosys proc

# Registers stay apart. opt_merge would otherwise join two registers that
# load the same value, such as a pipeline copy and its source, which are
# equal only from reset and so cost the netlist-to-RTL proof its pairing.
setattr -set keep 1 t:\$*dff* t:\$*dlatch*
synth -run coarse:fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth -flatten -run coarse:fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Flops keep the names of their registers
splitnets
yosys rename -wire t:\$_*DFF*
yosys rename -wire t:\$_DLATCH*

techmap -map $::env(LATCH_MAP_FILE)

# Fine clock gates on enables of eight bits or more. Yosys ties the scan
# enable low, and synth_post.tcl moves it to scan_en.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_BITS)

dfflibmap {*}$lib_args {*}$lib_dont_use_args
setattr -unset keep t:sg13g2_*
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
