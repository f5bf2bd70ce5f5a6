# FLOORPLAN TABLE OF DERIVATIVE M
# Release 1.1's spine with each bank's operand memory in two 256x32 halves side by
# side. The macro placement, the floorplan target check and the path report read
# the places from here. Sizes in um; every figure is a function of the core, the
# macro sizes and the routing tracks.
namespace eval mem_plan {
    # Places step by 0.432 um in x, common to the site and the vertical tracks, and by
    # the 0.048 um M4 pitch in y, which puts the macro pins on track.
    variable step_x 0.432
    variable step_y 0.048
    # The M4 blockages of two macros are wide metal, which needs 0.072 um to any other
    # M4 shape, so neighbouring macros stand at least that far apart.
    variable macro_gap 0.072
    # PIN CHANNEL
    # The two inner halves of a pair face each other across a channel on the centre
    # line. Each has 75 signal pins (8 address, 32 write data, 32 read data, chip
    # enable, write enable, clock), a pair 150. The channel's vertical tracks are M3 at
    # 0.036 um and M5 at 0.048 um, of which the global router uses three quarters (the
    # platform's layer adjustment of 0.25). The channel is as wide as 150 wires need
    # on those tracks, about 4.1 um, and each inner half stands off the centre line by
    # half of it, rounded out to the placement step.
    variable channel_pins 150
    variable channel_tracks_per_um [expr {1.0 / 0.036 + 1.0 / 0.048}]
    variable channel_use 0.75
    # The header macros stay at release 1.1's places, back to back on the centre line.
}

proc mem_plan::channel_width {} {
    variable channel_pins
    variable channel_tracks_per_um
    variable channel_use
    return [expr {$channel_pins / ($channel_tracks_per_um * $channel_use)}]
}

# Places of the twelve macros. sizes is a dict: header, half -> {width height}.
# Returns a dict: bank,kind -> {x y orientation}, lower-left corners, with kind one of
# header, outer and inner. Banks 0 and 2 stand west of the centre line, 1 and 3 east;
# banks 0 and 1 in the north half, 2 and 3 in the south. The operand halves are flush
# with the core's north or south edge and the header stands beside them toward the
# middle, as in release 1.1. West halves: outer R0 (pins west), inner MY (pins east,
# to the channel). East halves: inner R0 (pins west, to the channel), outer MY.
proc mem_plan::macro_places {core_xl core_yl core_xh core_yh sizes} {
    variable step_x
    variable step_y
    variable macro_gap
    lassign [dict get $sizes header] header_w header_h
    lassign [dict get $sizes half] half_w half_h
    set centre [expr {round(($core_xl + $core_xh) / 2 / $step_x) * $step_x}]
    set half_channel [expr {[channel_width] / 2.0}]
    set places [dict create]
    foreach bank {0 1 2 3} side {west east west east} north {1 1 0 0} {
        if {$north} {
            set y_half [expr {floor(($core_yh - $half_h) / $step_y + 1e-6) * $step_y}]
            set y_header [expr {floor(($y_half - $macro_gap - $header_h) / $step_y + 1e-6) * $step_y}]
        } else {
            set y_half [expr {ceil($core_yl / $step_y - 1e-6) * $step_y}]
            set y_header [expr {ceil(($y_half + $half_h + $macro_gap) / $step_y - 1e-6) * $step_y}]
        }
        if {$side eq "west"} {
            set x_inner [expr {floor(($centre - $half_channel - $half_w) / $step_x + 1e-6) * $step_x}]
            set x_outer [expr {floor(($x_inner - $macro_gap - $half_w) / $step_x + 1e-6) * $step_x}]
            set x_header [expr {floor(($centre - $header_w) / $step_x + 1e-6) * $step_x}]
            dict set places $bank,outer [list $x_outer $y_half R0]
            dict set places $bank,inner [list $x_inner $y_half MY]
            dict set places $bank,header [list $x_header $y_header R0]
        } else {
            set x_inner [expr {ceil(($centre + $half_channel) / $step_x - 1e-6) * $step_x}]
            set x_outer [expr {ceil(($x_inner + $half_w + $macro_gap) / $step_x - 1e-6) * $step_x}]
            dict set places $bank,inner [list $x_inner $y_half R0]
            dict set places $bank,outer [list $x_outer $y_half MY]
            dict set places $bank,header [list $centre $y_header MY]
        }
    }
    return $places
}

# Which half of each bank's operand memory stands inner: the high half (write data
# bits 63:32), whose read data joins the low half's in the bank's own half of the die.
namespace eval mem_plan {
    variable half_of_kind [dict create outer lo inner hi]
}
