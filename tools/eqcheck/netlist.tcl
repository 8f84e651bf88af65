read_db $env(DATABASE)

# taps, fill and other cells without signal pins have no function to compare
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals [lmap term [$master getMTerms] { expr {[$term getSigType] ni {POWER GROUND}} }]
        if {1 ni $signals} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $env(NETLIST)
