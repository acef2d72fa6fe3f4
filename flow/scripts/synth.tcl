source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

set top $::env(DESIGN_NAME)
hierarchy -check -top $top

# units keep their hierarchy until they are counted
set units [tee -q -s result.string select -list-mod $top %M $top %d A:blackbox %d]
foreach unit [split [string trim $units] "\n"] {
  if {$unit ne ""} {
    setattr -mod -set keep_hierarchy 1 $unit
  }
}

# generic synthesis
scratchpad -set flatten.separator $::env(SYNTH_HIER_SEPARATOR)
set synth_args [list {*}$::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $top -run :coarse {*}$synth_args

# memory widths, for the names of their bits below
set memories {}
set modules {}
foreach item [split [string trim [tee -q -s result.string select -list */m:*]] "\n"] {
  set module [string range $item 0 [expr {[string first / $item] - 1}]]
  if {$module ni $modules} { lappend modules $module }
}
foreach module $modules {
  foreach line [split [tee -q -s result.string dump $module/m:*] "\n"] {
    if {[regexp {^\s*memory (.*) \\(\S+)$} $line -> params memid]} {
      set width 1
      regexp {width (\d+)} $params -> width
      lappend memories $module $memid $width
    }
  }
}

# one flip-flop for every register bit of the RTL
# Registers are split into bits before wreduce and kept to the end of synthesis, so that neither
# wreduce nor opt_merge folds equal registers together; the RTL's enable and pointer copies
# depend on it. -nordff keeps memory_dff from pulling registers into the table ROMs, where
# memory_map rebuilds them without a name (runs/12).
yosys proc
simplemap t:\$dff t:\$adff t:\$dffsr t:\$aldff
setattr -set keep 1 t:\$_*DFF*
synth -flatten -top $top -run coarse:fine -nordff {*}$synth_args
synth -top $top -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# clock gates on register enables
# Groups under eight registers keep their enable mux, because a gate costs more than it saves there.
setattr -set ldpc_rtl_gate 1 t:ICG*
set gate_cell $::env(CLOCK_GATE_CELL)
clockgate -pos $gate_cell ENA:CLK:GCLK -min_net_size 8

# register names
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# mapping
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap -liberty [lindex $::env(WC_NLDM_DFF_LIB_FILE) 0] {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

# An unpacked array's bits come out as NAME[0][word * width + bit]; the RTL names them
# NAME[word][bit], or NAME[word] for one bit.
foreach {module memid width} $memories {
  set prefix "$memid\[0\]\["
  foreach cell [split [string trim [tee -q -s result.string select -list $module/c:*_reg]] "\n"] {
    set name [string range $cell [string length $module/] end]
    if {[string first $prefix $name] != 0} continue
    if {![regexp {^(\d+)\]_reg$} [string range $name [string length $prefix] end] -> k]} continue
    if {$width == 1} {
      set new "$memid\[$k\]_reg"
    } else {
      set new "$memid\[[expr {$k / $width}]\]\[[expr {$k % $width}]\]_reg"
    }
    yosys cd $module
    yosys rename "\\$name" "\\$new"
    yosys cd ..
  }
}

hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# cell count by unit
tee -o $::env(REPORTS_DIR)/synth_units.txt stat -top $top {*}$lib_args

# flat netlist
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# The inserted gates take the test enable, so that every gate passes the clock in shift.
set inserted [tee -q -s result.string select -list t:$gate_cell a:ldpc_rtl_gate %d]
yosys cd $top
foreach gate [split [string trim $inserted] "\n"] {
  if {$gate eq ""} continue
  connect -port [string range $gate [string length $top/] end] SE test_mode
}
yosys cd
setattr -unset ldpc_rtl_gate
setattr -unset keep

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
