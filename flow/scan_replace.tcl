# Scan flops
# Every flop is swapped for its scan twin before the grid is built. The chains are
# stitched by location after global placement.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# scan_replace picks the twins with both outputs (sdfrbp, sedfxbp) whatever is marked
# dont_use. Where Q_N is unused, the single-output twin is smaller by 2.5 to 3.8 um2.
set block [ord::get_db_block]
set twins [dict create \
  sky130_fd_sc_hd__sdfrbp_1 sky130_fd_sc_hd__sdfrtp_1 \
  sky130_fd_sc_hd__sdfrbp_2 sky130_fd_sc_hd__sdfrtp_2 \
  sky130_fd_sc_hd__sdfsbp_1 sky130_fd_sc_hd__sdfstp_1 \
  sky130_fd_sc_hd__sdfsbp_2 sky130_fd_sc_hd__sdfstp_2 \
  sky130_fd_sc_hd__sdfxbp_1 sky130_fd_sc_hd__sdfxtp_1 \
  sky130_fd_sc_hd__sdfxbp_2 sky130_fd_sc_hd__sdfxtp_2 \
  sky130_fd_sc_hd__sedfxbp_1 sky130_fd_sc_hd__sedfxtp_1 \
  sky130_fd_sc_hd__sedfxbp_2 sky130_fd_sc_hd__sedfxtp_2]
set swapped [dict create]
foreach inst [$block getInsts] {
  set from [[$inst getMaster] getName]
  if {![dict exists $twins $from]} {
    continue
  }
  set inverted [$inst findITerm Q_N]
  if {$inverted ne "NULL" && [$inverted getNet] ne "NULL"} {
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set name [$inst getName]
  set module [$inst getModule]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $twins $from]] $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $twin
  }
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  dict incr swapped "$from -> [dict get $twins $from]"
}
dict for {swap count} $swapped {
  utl::info FLW 923 "$count flops $swap"
}

# Until the chains are stitched, each scan flop takes its enable from scan_en and
# its scan data from its own output, so no scan pin floats.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  set data [$inst findITerm SCD]
  if {$enable eq "NULL" || $data eq "NULL"} {
    continue
  }
  if {[$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
  }
  if {[$data getNet] eq "NULL"} {
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      utl::error FLW 921 "[$inst getName] has no Q net for its scan data"
    }
    $data connect [$output getNet]
  }
  incr flops
}
utl::info FLW 922 "$flops scan flops"
