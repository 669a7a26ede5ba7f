# ASAP7 kit: technology, cells, corners and parasitics

set_thread_count 4

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Threshold flavours (R, L, SL) and corners (SS, TT, FF) of this session
set kit_vts {R L}
if {[info exists ::env(KIT_VTS)]} {
  set kit_vts $::env(KIT_VTS)
}
set kit_corners {SS TT FF}
if {[info exists ::env(KIT_CORNERS)]} {
  set kit_corners $::env(KIT_CORNERS)
}

# LEF, unless a database already brought the technology
if {![ord::db_has_tech]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $kit_vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}

# Liberty by corner
# The kit's FF and SS views differ in a few XOR and half-adder arcs, which OpenSTA reports on every read.
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
define_corners {*}$kit_corners
foreach corner $kit_corners {
  foreach vt $kit_vts {
    foreach file [list \
        asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib] {
      read_liberty -corner $corner $lib_dir/$file
    }
  }
}

# Settings that need a linked design
# DFFHQx4 has no scan twin, and scan flops and clock gates come only from the scan script and the RTL.
# The platform's clock wire estimate is 51 ohm/um. Our clocks run on M4 and M5, so M5 is taken instead.
# A database keeps the cell libraries that it was made with, so a flavour added later is read here.
proc kit_settings {} {
  foreach vt $::kit_vts {
    set name asap7sc7p5t_28_${vt}_1x_220121a
    if {[[ord::get_db] findLib $name] eq "NULL"} {
      read_lef -library $::platform/lef/$name.lef
    }
  }
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG*}
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Threshold split of the logic cells, taps and fill left out
# Fails when SLVT passes the specification's share, given in percent as the second argument.
proc report_vt_split {file {slvt_limit 100}} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|R|L)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set channel [open $file w]
  foreach {vt label} {R RVT L LVT SL SLVT} {
    puts $channel [format "%-5s %6d  %5.1f%%" $label [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
  }
  puts $channel [format "%-5s %6d" cells $total]
  close $channel
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  puts [format "Vt split: RVT %d, LVT %d, SLVT %d (%.1f%% of %d cells)" \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share $total]
  if {$share > $slvt_limit} {
    error [format "SLVT is %.1f%% of the cells, over the limit of %s%%" $share $slvt_limit]
  }
}
