set ::extraction_dir [file dirname [file normalize [info script]]]

# wires extracted as sign-off extracts them, by OpenROAD's extractor in a session of its own, with the via
# resistances that the router's database holds
proc write_open_extraction {def spef log} {
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      lappend cuts [$layer getName] [$layer getResistance]
    }
  }
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_CUTS) $cuts
  write_def $def
  exec openroad -no_init -no_splash -threads 4 -exit $::extraction_dir/extract.tcl \
    > $log 2>@1
}

# a level's views are written from this extraction of its routed database
if {[info exists ::env(EXTRACT_DB)]} {
  read_db $::env(EXTRACT_DB)
  set stem [file rootname $::env(EXTRACT_OUT)]
  write_open_extraction $stem.def $::env(EXTRACT_OUT) $stem.log
  file delete $stem.def
}
