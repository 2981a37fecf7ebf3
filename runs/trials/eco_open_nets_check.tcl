# Trial: the ECO repair's closing check (eco_open_nets in
# flow/partition/eco_repair.tcl, taken from the script itself) on a routed
# database, TRIAL_DB. Run with openroad -exit. On exact_match's top as its
# repair wrote it in the release 1.1 build it found _02037_ (run record
# "Release 1.1 build", section Second start: continuation on 4b061e2).
read_db $::env(TRIAL_DB)
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set source [open $root/flow/partition/eco_repair.tcl]
set text [read $source]
close $source
if {![regexp {proc eco_open_nets \{\} \{.*?\n\}\n} $text body]} {
    error "eco_open_nets not found in flow/partition/eco_repair.tcl"
}
eval $body
set open [eco_open_nets]
puts "signal nets without wires: [dict size $open] [lrange [dict keys $open] 0 9]"
if {[dict size $open]} {
    puts "the repair's closing check would stop: ECO repair: [dict size $open] signal nets have no wires"
}
