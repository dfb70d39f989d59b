# Scan replacement: every flip-flop becomes the scan cell

source flow/open.tcl
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_CELL)]

# Scan enable
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no net scan_en"
}

# Flip-flops
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master findMTerm D] ne "NULL" && [$master getName] ne $::env(SCAN_CELL)} {
        lappend flops $inst
    }
}

# Replacement
# The new cell keeps the old one's name, place and the nets on D, CLK,
# RESET_B and Q, so the function is unchanged while scan_en is low. Until
# the chains are stitched after placement, each SCD takes the flip-flop's
# own Q. A shared scan input would be one net of thousands of loads, which
# timing would report as the worst path in both modes, while the own Q
# looks like the short links of the stitched chains.
set count 0
foreach inst $flops {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    foreach pin [dict keys $nets] {
        if {$pin ni {D CLK RESET_B Q VDD VSS}} {
            error "$name ([[$inst getMaster] getName]) uses pin $pin, which $::env(SCAN_CELL) lacks"
        }
    }
    if {![dict exists $nets Q]} {
        dict set nets Q [odb::dbNet_create $block "${name}_scan_q"]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect [dict get $nets Q]
    incr count
}
puts "Replaced $count flip-flops with $::env(SCAN_CELL)"

write_db $::env(OUTPUT_NAME).odb
write_def $::env(OUTPUT_NAME).def
