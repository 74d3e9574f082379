# B1: STATUS bit 2 becomes a sticky saturation flag. A spare scan flop near the requantizer holds
# it (QN = not flag), and spare gates make
#   D = (clip0 | clip1 | clip2 | (flag & ~clear)) & core_reset_n & cfg_reset_n
# as aoi22(x, y, rr, rr), with x = aoi22(flag, clear_n, clip2, clip2), y = nor2(clip0, clip1),
# clear_n = nand2(status_w1c_strobe, write_data[2]) and rr = nand2(core_reset_n, cfg_reset_n),
# with a spare inverter wherever a register's true output is missing.
set clips {}
for {set lane 0} {![catch {find_net "gen_lane\[$lane\].u_requant.clip"} net]} {incr lane} {
  lappend clips $net
}
if {[llength $clips] != 3} {
  error "eco: the flag's gates take three requantize lanes, the netlist has [llength $clips]"
}

# the flop, nearest the lanes' clip registers
set xs {}
set ys {}
for {set lane 0} {$lane < 3} {incr lane} {
  lassign [inst_center [find_register "gen_lane\[$lane\].u_requant.clip_q"]] x y
  lappend xs $x
  lappend ys $y
}
set x [expr {([tcl::mathop::+ {*}$xs]) / 3}]
set y [expr {([tcl::mathop::+ {*}$ys]) / 3}]
set flop [take_spare SDFHx1_* $x $y]
lassign [inst_center $flop] x y

# inputs from the base revision's netlist
set strobe [find_net u_regs.status_w1c_strobe]
set write_bit [register_output "u_regs.write_data_q\[2\]"]
set core_reset [register_output "u_core_reset.stage_n\[1\]"]
set cfg_reset [register_output "u_cfg_reset.stage_n\[1\]"]

# gates
set flag_inverter [take_spare INVx1_* $x $y]
set clear_nand [take_spare NAND2x1_* $x $y]
set reset_nand [take_spare NAND2x1_* $x $y]
set clip_nor [take_spare NOR2x1_* $x $y]
set hold_aoi [take_spare AOI22x1_* $x $y]
set next_aoi [take_spare AOI22x1_* $x $y]

set flag_n [new_net sat_flag_n]
set flag [new_net sat_flag]
set clear_n [new_net sat_clear_n]
set reset_n [new_net sat_reset]
set clip_low [new_net sat_clip_none]
set hold_n [new_net sat_hold_n]
set next [new_net sat_next]

rewire $flop QN $flag_n
rewire $flag_inverter A $flag_n
rewire $flag_inverter Y $flag

rewire $clear_nand A $strobe
rewire $clear_nand B $write_bit
rewire $clear_nand Y $clear_n

rewire $hold_aoi A1 $flag
rewire $hold_aoi A2 $clear_n
rewire $hold_aoi B1 [lindex $clips 2]
rewire $hold_aoi B2 [lindex $clips 2]
rewire $hold_aoi Y $hold_n

rewire $clip_nor A [lindex $clips 0]
rewire $clip_nor B [lindex $clips 1]
rewire $clip_nor Y $clip_low

rewire $reset_nand A $core_reset
rewire $reset_nand B $cfg_reset
rewire $reset_nand Y $reset_n

rewire $next_aoi A1 $hold_n
rewire $next_aoi A2 $clip_low
rewire $next_aoi B1 $reset_n
rewire $next_aoi B2 $reset_n
rewire $next_aoi Y $next
rewire $flop D $next

# the status hook's tie pin reads the flag
set hook ""
foreach inst [$block getInsts] {
  if {[string match u_regs.u_status_hook/* [plain [$inst getName]]] && [string match AO21* [[$inst getMaster] getName]]} {
    set hook $inst
  }
}
if {$hook eq ""} {
  error "eco: no and-or gate in u_regs.u_status_hook"
}
set tie_pin ""
foreach iterm [$hook getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT"} {
    continue
  }
  foreach driver [$net getITerms] {
    if {[string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      set tie_pin [[$iterm getMTerm] getName]
    }
  }
}
if {$tie_pin eq ""} {
  error "eco: the status hook has no input on a tie cell"
}
rewire $hook $tie_pin $flag

# scan: the flop joins the chain of a requantizer flop beside it, in front of it
set neighbour ""
set best_distance 1e30
foreach inst [$block getInsts] {
  if {![string match gen_lane* [plain [$inst getName]]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_in [pin_net $inst SI]
  set driver ""
  foreach iterm [$scan_in getITerms] {
    if {[[$iterm getMTerm] getName] eq "QN" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [inst_center $inst] nx ny
  set distance [expr {hypot($nx - $x, $ny - $y)}]
  if {$distance < $best_distance} {
    set neighbour $inst
    set best_distance $distance
  }
}
if {$neighbour eq ""} {
  error "eco: no requantizer flop fed by another flop's QN on its scan input"
}
# the scan enable from the nearest flop whose enable net has room for one more load, since the
# enable's tree gives its leaves the full fanout limit of 32
set enable ""
set enable_distance 1e30
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [pin_net $inst SE]
  if {[llength [$net getITerms]] > 32} {
    continue
  }
  lassign [inst_center $inst] nx ny
  set distance [expr {hypot($nx - $x, $ny - $y)}]
  if {$distance < $enable_distance} {
    set enable $net
    set enable_distance $distance
  }
}
if {$enable eq ""} {
  error "eco: no scan enable net with room for the flag's flop"
}
set chain_in [pin_net $neighbour SI]
rewire $flop SE $enable
rewire $flop SI $chain_in
rewire $neighbour SI $flag_n
puts $eco_log [format "scan: the flag's flop stands in front of %s, %.1f um away" [plain [$neighbour getName]] \
  [to_um $best_distance]]
lengthen_chain [chain_of [$flop findITerm SI]]
