# kit libraries of one corner (SS, TT or FF) and the two SRAM views, which are typical only
set corner $::env(VIEW_CORNER)
set kit $::env(PLATFORM_DIR)/lib/NLDM
foreach group {AO INVBUF OA SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    read_liberty [lindex [lsort [glob $kit/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]] 0]
  }
}

# with its state condition, the clock gate's clock arc passes no edge in OpenSTA while SE is
# held at 1, which leaves every gated register unclocked in shift mode, so the sequential
# libraries are read from copies without that condition (made by mk/views.mk)
foreach vt {RVT LVT SLVT} {
  read_liberty [glob $::env(VIEW_KIT)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_2*.lib]
}

read_liberty $kit/fakeregfile_128x64.lib
read_liberty $kit/fakeram7_64x28.lib
