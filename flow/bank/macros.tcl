source $::env(PROJECT_ROOT)/flow/partition/floorplan.tcl

# A read returns 384 bits (two metadata words and two quotes) that meet the
# window's compares in the next cycle. The two metadata macros face each
# other across a centre channel in the north half, so the tag and timestamp
# compares of both ways sit together between their pins. The
# quote macros stand against the west and east edges, pins inward, and their
# channels hold the quote read registers and forwarding muxes. The south half
# stays open for the window, result staging and the port registers.
lassign [core_box] core_left core_bottom core_right core_top
set metas [macros_of fakeram_256x64]
set quotes [macros_of fakeram_256x128]
if {[llength $metas] != 2 || [llength $quotes] != 2} {
    error "expected two macros of each kind, found [llength $metas] and [llength $quotes]"
}
lassign [macro_size [lindex $metas 0]] meta_width meta_height
lassign [macro_size [lindex $quotes 0]] quote_width quote_height

# Rows beside a macro get taps only when 14 um or longer between the halos,
# so the side channels are 18 um wide and the centre takes the rest.
set side_channel 18.0
set centre_channel [expr {$core_right - $core_left - 2 * $meta_width - 2 * $quote_width - 2 * $side_channel}]
if {$centre_channel < 18.0} {
    error "centre channel of $centre_channel um is too narrow for tapped rows"
}

# way 0 faces east (MY), way 1 faces west (R0)
set quote0_x $core_left
set meta0_x [expr {$quote0_x + $quote_width + $side_channel}]
set meta1_x [expr {$meta0_x + $meta_width + $centre_channel}]
set quote1_x [expr {$core_right - $quote_width}]

put_macro [lindex $quotes 0] $quote0_x [expr {$core_top - $quote_height}] MY
put_macro [lindex $metas 0] $meta0_x [expr {$core_top - $meta_height}] MY
put_macro [lindex $metas 1] $meta1_x [expr {$core_top - $meta_height}] R0
put_macro [lindex $quotes 1] $quote1_x [expr {$core_top - $quote_height}] R0
