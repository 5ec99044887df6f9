# ==========================================================================
# tree_pre.tcl : SRAM clock pins off the clock net
# ==========================================================================
# The tree builder puts the SRAMs on a macro tree of their own, clocked
# well before the flops, which costs hold buffers on every SRAM input. The
# pins leave the net here and join the register tree once it is built
# (tree_post.tcl).

source $::env(FLOW_PART)/gate_clones.tcl

set block     [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    lappend ::sram_clock_pins $iterm
  }
}
foreach iterm $::sram_clock_pins {
  $iterm disconnect
}
utl::info FLW 950 "tree: [llength $::sram_clock_pins] SRAM clock pins off the clock net"
