# KIT LIBERTY
# One corner a session (BDD_CORNER is slow, fast or typ).
set corner_tags {slow SS fast FF typ TT}
if {![dict exists $corner_tags $::env(BDD_CORNER)]} {
  error "unknown corner $::env(BDD_CORNER)"
}
set corner_tag [dict get $corner_tags $::env(BDD_CORNER)]
set kit_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit_groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach flavour {LVT RVT SLVT} {
  dict for {group stamp} $kit_groups {
    read_liberty $kit_libs/asap7sc7p5t_${group}_${flavour}_${corner_tag}_nldm_$stamp
  }
}
read_liberty $kit_libs/fakeram_256x128.lib
