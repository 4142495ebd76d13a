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

# Splitting the nets and naming each flop after its output before mapping keeps the names through mapping.
# The keep attribute goes once the flops are library cells.
proc dfflibmap {args} {
  yosys splitnets
  yosys rename -wire t:*DFF*
  yosys dfflibmap {*}$args
  yosys setattr -unset keep t:*DFF*
}

source $::env(SCRIPTS_DIR)/synth.tcl
