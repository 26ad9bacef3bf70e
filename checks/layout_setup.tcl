# KIT AND LAYOUT
set platform $::env(PLATFORM_DIR)
set level $::env(CHECK_LEVEL)

proc readable {path} {
  if {$path eq "" || ![file readable $path]} {
    error "check: cannot read '$path'"
  }
  return $path
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram7_256x34} {
  read_lef $platform/lef/$master.lef
}
if {$level eq "rpa_top"} {
  read_lef [readable $::env(PARTITION_LEF)]
}
read_def [readable $::env(CHECK_DEF)]
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  error "check: no cells in $::env(CHECK_DEF)"
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc area_um2 {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Fill, taps and decaps carry no logic.
proc physical_only {master} {
  return [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]
}
