# Before the clock tree

# conb_1 abutting some cells breaks npc.2 in the kit's rules
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# SRAM clock pins leave the clock net while the tree is built
# The tree builder gives macros a tree of their own, which clocks them well before the
# registers. Without them, it builds one register tree, and clock.tcl hangs each SRAM clock
# pin on the leaf of that tree nearest to it.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match clk* [[$iterm getMTerm] getName]]} {
      if {[$iterm getNet] ne "NULL"} {
        lappend ::sram_clock_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
}
utl::info FLW 981 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock nets"
