# Clock wires are estimated on M5, not on the platform's blended figure,
# which is nearly three times M5's resistance.
set_wire_rc -clock -layer M5

# The egress macros' clock pins leave their net while the tree is built and
# join the register tree afterwards. Left on, the builder puts them on one
# macro tree with the partitions and clocks them well before their registers.
global macro_clocks
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        lappend macro_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
