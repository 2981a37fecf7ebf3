source $::env(PROJECT_ROOT)/flow/merge/plan.tcl

# In each block the two columns face each other across a channel that holds
# the clamp registers, the write data and the read data register, so the
# 256-bit record goes in and comes out between the pins. The channel opens
# toward the ingress pins at one end and toward the middle at the other.
# Macros 0 and 1 carry the timestamp and key, which the hash and the arbiter
# need first, so they take the east column. The snap of each macro onto the
# M4 tracks leaves a sliver between the two of a column.
set macros [macros_of fakeregfile_64x64]
lassign [macro_size [lindex $macros 0]] width height
set east_x [expr {$core_right - $width}]

foreach {stream bottom} [list u_event $event_block_bottom u_reference [expr {$reference_block_top - 2 * $height}]] {
    set fifo {}
    foreach inst $macros {
        if {[string match "$stream.*" [$inst getName]]} {
            lappend fifo $inst
        }
    }
    if {[llength $fifo] != 4} {
        error "expected four FIFO macros in $stream, found [llength $fifo]"
    }
    foreach {lower upper x orientation} [list {*}[lrange $fifo 0 1] $east_x R0 {*}[lrange $fifo 2 3] $core_left MY] {
        put_macro $lower $x $bottom $orientation
        put_macro $upper $x [expr {[microns [[$lower getBBox] yMax]] + 0.05}] $orientation
    }
}
