source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

yosys proc

# Register copies. The keep attribute sits on a register's wire, which does not stop
# opt_merge from merging equal flip-flops, so it is copied onto the flip-flops that drive
# that wire. A register of several bits stays one cell until the fine mapping splits it, and
# split bits lose the attribute, so kept registers are split here and each bit is kept. The
# flip-flop must drive the kept wire itself: a copy is the variable that its always_ff
# writes, and no assign renames it.
setattr -set keep 1 a:keep w:* %i {%ci1:+[Q]} t:\$*dff* %i
simplemap a:keep t:\$*dff* %i
setattr -set keep 1 a:keep w:* %i {%ci1:+[Q]} t:\$_*DFF* %i

# Register names. Every flip-flop keeps the name that a plain reading of the RTL gives its
# register, so that the netlist can be compared with the RTL register by register: the
# design is flattened and its wires take their names before any optimisation, and each array
# that the RTL indexes by a variable becomes one flip-flop word per entry before the memory
# passes can widen it (several entries in one word) or fold its output register into a read
# port (a flip-flop with no register name). State machines keep the RTL's encoding.
flatten -noscopeinfo
opt_clean
memory_collect
memory_map
opt_clean

# coarse and fine synthesis, flat
set synth_full_args [concat [env_var_or_empty SYNTH_ARGS] \
  "-extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v" -nofsm]
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$synth_full_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_full_args
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# Some Booth digits of the twiddle coefficients are zero in every table entry, which shows
# only once the logic is mapped. A generic mapping here lets opt_dff remove their
# flip-flops, so that no constant register is left for the flow to clone.
abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX
opt_dff
opt_clean

# latches
techmap -map $::env(LATCH_MAP_FILE)

# Every enable shared by enough flip-flops becomes a clock gate: the project's wrapper
# sbst_clock_gate, which the map turns into the kit's gate (CLOCK_GATE_CELL). The test enable
# is tied low here and joined to scan_en when the flip-flops are swapped for scan flip-flops.
clockgate -pos sbst_clock_gate enable:clk:gated_clk -tie_lo test_enable -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
techmap -map $::env(PROJECT_DIR)/flow/clock_gate_map.v

# flip-flops that clockgate rebuilt get their register names back
yosys rename -wire

# flip-flops and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args

# adders, mapped on their own, join the flat netlist
setattr -mod -unset keep_hierarchy
flatten -noscopeinfo
hierarchy -top $::env(DESIGN_NAME)
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
if { $::env(SYNTH_INSBUF) } {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
