# Hand-off shared steps

# Read the corner's standard cells in every threshold flavour, in the releases that the flow
# reads, and the macros' typical views. The caller sets corner and defines fail.
set corner_tags {slow SS fast FF typical TT}
if {![dict exists $corner_tags $corner]} {
    fail "HANDOFF_CORNER must be slow, fast or typical"
}
set tag [dict get $corner_tags $corner]
set platform $::env(FLOW_HOME)/platforms/asap7

# Silence the kit's known Liberty warning. OpenSTA on its own names the command suppress_msg.
if {[info commands suppress_message] ne ""} {
    source $platform/liberty_suppressions.tcl
} else {
    suppress_msg 1212
}

# Read the libraries
set library_versions {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
dict for {family version} $library_versions {
    foreach flavour {LVT RVT SLVT} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${tag}_nldm_$version
    }
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Write the worst setup and hold slack through every port, and of the whole block, one line each
proc write_port_slacks {path} {
    set lines {}
    foreach port [get_ports *] {
        lappend lines [list port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
    }
    set file [open $path w]
    puts $file [join [lsort -dictionary -index 1 $lines] \n]
    puts $file [list block all [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    close $file
}

# Return the register clock pins that no rising clock edge reaches, whose paths a model leaves out
proc unclocked_registers {} {
    return [lmap pin [all_registers -clock_pins] {
        if {[get_property $pin arrival_max_rise] eq "-INF"} { get_full_name $pin } else continue
    }]
}

# Read an SDC from its own folder, at the global level, and return the warnings that it gave
proc read_sdc_warnings {path} {
    set ::sdc_warnings {}
    rename sta::sta_warn sta::sta_warn_counted
    proc sta::sta_warn {id message} {
        lappend ::sdc_warnings "$id $message"
        sta::sta_warn_counted $id $message
    }
    set project_dir [pwd]
    cd [file dirname $path]
    uplevel #0 [list read_sdc [file tail $path]]
    cd $project_dir
    rename sta::sta_warn {}
    rename sta::sta_warn_counted sta::sta_warn
    return $::sdc_warnings
}
