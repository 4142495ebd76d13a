# Synthesis: the flow's own script, with every flop named after its register

# Sign-off pairs registers with the RTL by name. Splitting the nets and naming each flop after its output
# before the flops are mapped keeps those names through mapping.
proc dfflibmap {args} {
  yosys splitnets
  yosys rename -wire t:*DFF*
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
