# Final stage: fill, database, DEF, netlist and GDS

# Filler and decap cells of the platform in the level's threshold flavours, first flavour first
proc filler_masters {} {
  global threshold_flavours lef_tag
  set masters {}
  foreach flavour $threshold_flavours {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      set name ${cell}_ASAP7_75t_[dict get $lef_tag $flavour]
      if {[[ord::get_db] findMaster $name] ne "NULL"} { lappend masters $name }
    }
  }
  return $masters
}

# Masters that have supply pins only (taps, fill and decap), which the netlist leaves out
proc physical_only_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        $mterm getName
      }]
      if {![llength $signals]} { lappend names [$master getName] }
    }
  }
  return $names
}

# Fill every free site, join the supplies and write final.odb, final.def and final.v.
proc write_final {} {
  global build_dir
  filler_placement [filler_masters]
  global_connect
  check_placement -verbose
  check_supplies

  write_db $build_dir/final.odb
  write_def $build_dir/final.def
  write_verilog -remove_cells [physical_only_masters] $build_dir/final.v
}

# Stream DEF to GDS with KLayout, merging the cells' layouts from GDS_FILES. The technology file
# names the LEFs by absolute path, because KLayout takes relative ones from the DEF's folder, and a
# DEF in another folder then loses its vias with a warning only. Cells that match ALLOW_EMPTY (a
# regular expression) may stay without layout.
proc stream_gds {def gds lefs gds_files {allow_empty ""}} {
  global platform_dir
  set template [open $platform_dir/KLayout/asap7.lyt]
  set tech [read $template]
  close $template
  set entries [join [lmap lef $lefs { string cat <lef-files> [file normalize $lef] </lef-files> }] ""]
  regsub {<lef-files>.*?</lef-files>} $tech $entries tech
  set lyt [file rootname $gds].lyt
  set out [open $lyt w]
  puts -nonewline $out $tech
  close $out

  set top [[ord::get_db_block] getName]
  set log [file rootname $gds].stream.log
  set ::env(GDS_ALLOW_EMPTY) $allow_empty
  file delete -force $gds
  set failed [catch {
    exec klayout -zz -rd design_name=$top -rd in_def=[file normalize $def] -rd in_files=[join $gds_files] \
      -rd seal_file= -rd out_file=[file normalize $gds] -rd tech_file=$lyt -rd layer_map= \
      -r $::env(FLOW_HOME)/util/def2stream.py >& $log
  }]
  if {$failed || ![file exists $gds]} {
    utl::error FLW 90 "KLayout could not stream [file tail $def]; see $log."
  }
  check_gds_vias $def $gds $log
  utl::info FLW 91 "Streamed [file tail $gds] ([file size $gds] bytes)."
}

# Every via that the DEF places must come out in the GDS as a cell with shapes. KLayout names the
# cell after the via with VIA_ in front.
proc check_gds_vias {def gds log} {
  set used {}
  set routing 0
  set in [open $def]
  while {[gets $in line] >= 0} {
    if {[regexp {^(SPECIAL)?NETS\M} $line]} { set routing 1 }
    if {[regexp {^END (SPECIAL)?NETS\M} $line]} { set routing 0 }
    if {!$routing} continue
    foreach {match via} [regexp -all -inline {\) ([A-Za-z]\w*)} $line] {
      if {$via ni {NEW RECT MASK}} { dict set used $via 1 }
    }
  }
  close $in

  set script [file rootname $gds].cells.py
  set out [open $script w]
  puts $out "import pya
layout = pya.Layout()
layout.read(gds_file)
for cell in layout.each_cell():
    if not cell.is_empty():
        print(cell.name)"
  close $out
  set cells [exec klayout -zz -rd gds_file=[file normalize $gds] -r $script 2>@1]
  set missing [lmap via [dict keys $used] {
    if {"VIA_$via" in $cells || $via in $cells} continue
    set via
  }]
  if {[llength $missing]} {
    utl::error FLW 92 "[llength $missing] of [dict size $used] vias are missing from [file tail $gds]:\
      [join $missing {, }] (see $log)."
  }
  utl::info FLW 93 "All [dict size $used] vias of [file tail $def] are in [file tail $gds]."
}

# Technology and standard-cell LEFs, and the cells' GDS, of the level's threshold flavours
proc platform_cell_views {} {
  global platform_dir threshold_flavours lef_tag
  set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  set gds_files {}
  foreach flavour $threshold_flavours {
    set tag [dict get $lef_tag $flavour]
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
  }
  return [list $lefs $gds_files]
}
