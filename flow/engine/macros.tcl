source $::env(ENGINE_DIR)/plan.tcl
engine_plan
global plan

proc put_macro {name x y orientation} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# partitions
foreach name {u_merge u_bank0 u_bank1 u_bank2 u_bank3} {
    put_macro $name {*}$plan($name)
}

# egress macros, bottom to top in name order
set egress {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        lappend egress [$inst getName]
    }
}
if {[llength $egress] != 6} {
    error "expected six egress macros, found [llength $egress]"
}
lassign $plan(macro_column) x y orientation
foreach name [lsort -dictionary $egress] {
    put_macro $name $x $y $orientation
    set y [expr {$y + $plan(macro_pitch)}]
}
