# Synthesis with clock gates inferred from register enables
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Units to keep
# Units of the keep size and above stay modules. Their size is estimated on a
# trial coarse synthesis, in which register arrays are still memories, and the
# design from before that trial is then taken up again.
design -save elaborated
synth -run :fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
set kept_units [tee -q -s result.string select -list-mod A:keep_hierarchy]
design -load elaborated
foreach unit $kept_units {
  setattr -mod -set keep_hierarchy 1 $unit
}

# Register arrays to flops
# Arrays are mapped here, before the memory passes trim constant bits and
# join words into wide ports, because memory_map names each flop by word and
# bit after those passes. The names then point at other bits of the RTL's
# array, and sign-off's rtl check pairs registers by name.
yosys proc
memory_collect
memory_map

# Coarse synthesis
# No FSM recoding, so that state registers keep the RTL's encoding and names.
synth -nofsm -run :fine
synth -flatten -nofsm -run coarse:fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -nofsm -run fine: {*}$::env(SYNTH_ARGS)

chformal -remove
delete t:\$print
renames -wire
opt -purge

# Clock gates
# One gate for each enable of eight flops or more. SE is tied low here and
# moved to scan_en by the scan step.
clockgate -pos {*}$::env(DSTC_CLOCK_GATE) -tie_lo SE -min_net_size 8

# Flops from one Vt, so that every flop has a scan twin of its own Vt
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
opt
setundef -zero

# Logic on the approved list
abc {*}$abc_args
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
