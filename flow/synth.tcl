# synthesis as the flow's own script does it, with one step added ahead of flip-flop mapping: every set of at
# least SRR_GATE_MIN_FLOPS flip-flops that share a clock and an enable gets a clock gate in place of the enable's
# feedback multiplexers (yosys clockgate). Only registers on the clock ports' own nets are gated: registers behind
# one of the design's own gates (the stall, the transform ports, the unload) keep their multiplexers, since a second
# gate there would add its delay to the latest leaves. clockgate takes no selection (it then converts nothing),
# so those registers' enables are unmapped into multiplexers first. The gates' scan enables are tied low here,
# and the scan swap connects them to scan_en, so that every gated flop shifts.
proc dfflibmap {args} {
  yosys dffunmap -ce-only {t:$_DFFE_*} {w:clk_core} {%co1:+[C]} {%d} {w:pclk} {%co1:+[C]} {%d}
  yosys clockgate -pos ICGx2_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(SRR_GATE_MIN_FLOPS)
  yosys dfflibmap {*}$args
}
source $::env(SCRIPTS_DIR)/synth.tcl
