read_db $::env(ENGINE_ODB)
source $::env(ENGINE_DIR)/plan.tcl
engine_plan
global plan
write_def $::env(ENGINE_IMAGE_DIR)/floorplan.def

# boxes and names for the picture: x0 y0 x1 y1 kind name
set boxes [open $::env(ENGINE_IMAGE_DIR)/floorplan.boxes w]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
            regsub {^.*(record|quote)_word\\?\[(\d)\\?\].*$} $name {\1 \2} name
        } else {
            append name " [$inst getOrient]"
        }
        puts $boxes [list {*}[lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {um $v}] macro $name]
    }
}
lassign $plan(die) x0 y0 width height
lassign $plan(spine) bottom top
lassign $plan(strip) left right
puts $boxes [list [lindex $plan(channel_merge_x) 1] $bottom [lindex $plan(channel_east_x) 0] $top region spine]
puts $boxes [list $left 0 $right $height region "east strip"]
foreach name {channel_merge_x channel_column_x channel_east_x} {
    lassign $plan($name) channel_left channel_right
    puts $boxes [list $channel_left 0 $channel_right $bottom region ""]
    puts $boxes [list $channel_left $top $channel_right $height region ""]
}
close $boxes
