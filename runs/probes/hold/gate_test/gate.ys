plugin -i slang
read_slang --top TOP stage.sv
hierarchy -top TOP
proc
flatten
opt_clean
memory_collect
memory_map
opt_clean
synth -flatten -top TOP -run :fine -noabc
synth -top TOP -run fine: -noabc
opt -purge
abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX
opt_dff
opt_clean
stat
clockgate -pos ICG E:CLK:GCLK -tie_lo SE -min_net_size 4
stat
