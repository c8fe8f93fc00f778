# ---------------------------------------------------------------------------
# picture.tcl : PNG of a placed or routed layout from its DEF
# ---------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# The picture is 900 pixels tall, whatever the aspect of the die.
set die   [[ord::get_db_block] getDieArea]
set width [expr {round(900.0 * [$die dx] / [$die dy])}]

# The supply mesh would hide the cells and macros, so it is left out.
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
