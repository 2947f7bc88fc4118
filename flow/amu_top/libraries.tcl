# Libraries and views

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

set_thread_count 4

# Read technology, cells and the bank abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(BANK_LEF)

# Read the slow corner
foreach flavor {LVT RVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${flavor}_SS_nldm_*.lib*] {
    read_liberty $file
  }
}
if {[info exists ::env(BANK_LIB)] && $::env(BANK_LIB) ne ""} {
  read_liberty $::env(BANK_LIB)
}
source $platform/liberty_suppressions.tcl

proc load_stage {name} {
  read_db $::results/$name.odb
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

# Keep repairs off the thin and scan cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
