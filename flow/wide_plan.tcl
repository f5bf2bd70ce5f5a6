# FLOORPLAN TABLE OF DERIVATIVE W
# The macro row, the pin plan and the bump plan of the wide outline read their
# places from here, so that the macros, the straps over them and the bumps agree.
# Sizes in um. Every figure is a function of the core and the macro sizes.
namespace eval wide_plan {
    # North-centre gap between banks 1 and 2, for the ingress registers and router decode
    variable centre_gap 40.0
    # Channel between a bank's header and operand macros, for its match unit
    variable channel 13.0
    # Gap between the two groups on each side, for vertical wires and rows
    variable group_gap 4.0
    # Places step by 0.432 um in x, common to the site and the vertical tracks, and by
    # the 0.048 um M4 pitch in y, which puts the macro pins on track.
    variable step_x 0.432
    variable step_y 0.048
    # Pin pitch of every edge
    variable pin_pitch 0.144
}

# Places of the eight macros along the north core edge, banks 0 to 3 from west to
# east, two groups on each side of the centre gap. In each group the header macro (MY,
# pins east) stands west of the operand macro (R0, pins west) across the channel.
# Returns a dict: bank,kind -> {x y orientation}, lower-left corners.
proc wide_plan::macro_places {core_xl core_yl core_xh core_yh header_size operand_size} {
    variable centre_gap
    variable channel
    variable group_gap
    variable step_x
    variable step_y
    lassign $header_size header_w header_h
    lassign $operand_size operand_w operand_h
    set centre [expr {($core_xl + $core_xh) / 2.0}]
    set places [dict create]
    foreach kind {header operand} height [list $header_h $operand_h] {
        set y($kind) [expr {floor(($core_yh - $height) / $step_y + 1e-6) * $step_y}]
    }
    # east of the gap: bank 2, then bank 3
    set x [expr {ceil(($centre + $centre_gap / 2.0) / $step_x - 1e-6) * $step_x}]
    foreach bank {2 3} {
        dict set places $bank,header [list $x $y(header) MY]
        set x [expr {ceil(($x + $header_w + $channel) / $step_x - 1e-6) * $step_x}]
        dict set places $bank,operand [list $x $y(operand) R0]
        set x [expr {ceil(($x + $operand_w + $group_gap) / $step_x - 1e-6) * $step_x}]
    }
    # west of the gap: bank 1, then bank 0
    set east [expr {$centre - $centre_gap / 2.0}]
    foreach bank {1 0} {
        set x [expr {floor(($east - $operand_w) / $step_x + 1e-6) * $step_x}]
        dict set places $bank,operand [list $x $y(operand) R0]
        set x [expr {floor(($x - $channel - $header_w) / $step_x + 1e-6) * $step_x}]
        dict set places $bank,header [list $x $y(header) MY]
        set east [expr {$x - $group_gap}]
    }
    return $places
}
