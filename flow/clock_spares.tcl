# Spare groups' gated clocks without tree buffers. The tree builder gives the
# four flops behind each spare gate a tree of three buffers with a
# non-default rule, which is most of what the spares add to the clock tree,
# and one such rule net met a tie net in a Metal2 short that the router could
# not clear. The gate drives its four flops directly.

set spare_buffers 0
set spare_gates 0
set gates {}
foreach inst [$::tuning_block getInsts] {
  if {[string match spare_*_gate* [$inst getName]]} { lappend gates $inst }
}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set buffers {}
  set flops {}
  set nets [list $gated]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend flops $iterm
      }
    }
  }
  foreach iterm $flops {
    if {[$iterm getNet] ne $gated} {
      $iterm disconnect
      $iterm connect $gated
    }
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne $gated} { odb::dbNet_destroy $output }
    incr spare_buffers
  }
  $gated setNonDefaultRule NULL
  incr spare_gates
}
puts "Spare gated clocks: $spare_buffers tree buffers taken out behind $spare_gates gates"
