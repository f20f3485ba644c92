# ASAP7 views, read where the platform installs them

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Liberty of one flavour at one corner (SS, TT or FF)
proc cell_libs {flavour corner} {
    global lib_dir
    set libs {}
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
        lappend libs $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    return $libs
}

proc cell_lef {flavour} {
    global platform_dir
    set tag [dict get {LVT L RVT R SLVT SL} $flavour]
    return $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

proc cell_suffix {flavour} {
    return _ASAP7_75t_[dict get {LVT L RVT R SLVT SL} $flavour]
}

# The SRAMs have one typical view, used at every corner.
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x34}

proc macro_libs {} {
    global lib_dir macro_masters
    return [lmap master $macro_masters { string cat $lib_dir/$master.lib }]
}

proc macro_lefs {} {
    global platform_dir macro_masters
    return [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]
}
