# Synthesis: the flow's own script, with the RTL's registers kept as they are written

# Sign-off's rtl check pairs each flop with an RTL register. Without these measures it left 4,228 registers
# unproved: recoded state machines, merged equal registers and array words merged into one wide register
# (the last is handled by SYNTH_SLANG_ARGS in config.mk). Each measure alone left thousands open, so all
# three stay (runs/equivalence.rst).

# No FSM recoding. The stock script's first coarse pass runs without SYNTH_ARGS, so -nofsm goes on every call.
set flops_kept 0
proc synth {args} {
  global flops_kept

  # Every flop keeps its own cell until it is mapped, so that equal registers (the RTL's fan-out copies, a
  # Gray pointer's top bit and its binary count) are not merged.
  if {!$flops_kept} {
    yosys setattr -set keep 1 t:\$*dff* t:\$*DFF*
    set flops_kept 1
  }
  yosys synth -nofsm {*}$args
}

# Unpacked arrays that slang reads as memories by default, as {module array words width}. The flow reads them
# as plain registers (SYNTH_SLANG_ARGS), which flattens each array into one vector with word 0 at the top.
# Sign-off's rtl check reads the RTL with memories and names their flops array[word][bit], so the flops get
# the same names here, or the check cannot pair them.
proc memory_arrays {} {
  set cells [concat {*}[lmap cell [get_liberty_cell_names] {list --blackboxed-module $cell}]]
  yosys design -push
  yosys read_liberty -lib {*}$::env(LIB_FILES)
  yosys read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $::env(DESIGN_NAME) \
    {*}$cells {*}$::env(VERILOG_FILES)
  yosys hierarchy -top $::env(DESIGN_NAME)
  yosys proc
  yosys memory_collect
  set arrays {}
  foreach path [split [string trim [yosys tee -q -s result.string select -list t:\$mem_v2]] "\n"] {
    set module [string range $path 0 [expr {[string first / $path] - 1}]]
    set array [string range $path [expr {[string first / $path] + 1}] end]
    if {[rtlil::get_param -uint $module $array OFFSET] != 0} {
      error "synth: memory $path does not start at word 0"
    }
    lappend arrays [list $module $array [rtlil::get_param -uint $module $array SIZE] \
      [rtlil::get_param -uint $module $array WIDTH]]
  }
  yosys design -pop
  if {![llength $arrays]} {
    error "synth: slang reads no array of the RTL as a memory"
  }
  return $arrays
}

# Renames the split bits of each array vector, and the flops that the flow has already named after them, from
# array[index] to array[word][bit].
proc name_array_bits {arrays} {
  set renamed 0
  foreach entry $arrays {
    lassign $entry module array words width
    set bits 0
    yosys cd $module
    foreach path [split [string trim [yosys tee -q -s result.string select -list w:* c:*]] "\n"] {
      set object [string range $path [expr {[string first / $path] + 1}] end]
      if {[string first $array\[ $object] != 0} {
        continue
      }
      if {![regexp {^\[(\d+)\]((\$.*)?)$} [string range $object [string length $array] end] -> index suffix]
          || $index >= $words * $width} {
        error "synth: $object in $module is not a bit of $words words of $width bits"
      }
      set word [expr {$words - 1 - $index / $width}]
      yosys rename $object $array\[$word\]\[[expr {$index % $width}]\]$suffix
      incr bits
    }
    yosys cd ..
    if {!$bits} {
      error "synth: no bits of $array in $module"
    }
    incr renamed $bits
  }
  puts "synth: $renamed wires and flops of [llength $arrays] arrays named by word and bit"
}

# Splitting the nets and naming each flop after its output before mapping keeps the names through mapping.
# The keep attribute goes once the flops are library cells.
proc dfflibmap {args} {
  yosys splitnets
  name_array_bits [memory_arrays]
  yosys rename -wire t:*DFF*
  yosys dfflibmap {*}$args
  yosys setattr -unset keep t:*DFF*
}

source $::env(SCRIPTS_DIR)/synth.tcl
