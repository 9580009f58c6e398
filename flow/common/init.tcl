set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file normalize [file dirname [file dirname [info script]]]]
set build_dir $::env(FLOW_BUILD)
source $flow_dir/$::env(FLOW_LEVEL)/setup.tcl

# results repeat exactly only at a fixed thread count
set_thread_count 8

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
foreach partition $partitions {
  read_lef $::env(FLOW_ABSTRACTS)/$partition.lef
}

# timing at one corner a session, or at the slow and fast corners for repair;
# cells before macros so that picoseconds stay the unit
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
} elseif {[info exists ::env(FLOW_CORNER)]} {
  set corners [list $::env(FLOW_CORNER)]
} else {
  set corners ss
}
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set releases {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122 SEQ 220123}
foreach timing_corner $corners {
  set libraries {}
  foreach flavor {RVT LVT SLVT} {
    dict for {group release} $releases {
      lappend libraries [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_[string toupper $timing_corner]_nldm_$release.lib*]
    }
  }
  foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
    lappend libraries $platform/lib/NLDM/$macro.lib
  }
  foreach partition $partitions {
    lappend libraries $::env(FLOW_ABSTRACTS)/${partition}_$timing_corner.lib
  }
  foreach library $libraries {
    if {[llength $corners] > 1} {
      read_liberty -corner $timing_corner $library
    } else {
      read_liberty $library
    }
  }
}
