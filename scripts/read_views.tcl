set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  error "CORNER is $corner, not SS or FF"
}

# the kit's own warnings on output-pin timing groups
suppress_message STA 1212

foreach flavor {LVT RVT SLVT} {
  foreach file [list AO_${flavor}_${corner}_nldm_211120.lib.gz INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
                  OA_${flavor}_${corner}_nldm_211120.lib.gz SEQ_${flavor}_${corner}_nldm_220123.lib \
                  SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}

# the register files have a typical view only
foreach macro {fakeregfile_32x46 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
