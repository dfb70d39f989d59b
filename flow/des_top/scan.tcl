# Scan replacement at the top: every own flip-flop becomes the scan cell

source flow/open.tcl
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_CELL)]

# Scan nets
# Chains 0 to 15 belong to the tiles. Each chain holds one clock domain, so
# the core clock's flip-flops share chains 16 to 22 and the register clock's
# take chain 23.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no net scan_en"
}
proc scan_net {chain} {
    set net [$::block findNet "scan_in\[$chain\]"]
    if {$net eq "NULL"} {
        error "no net scan_in\[$chain\]"
    }
    return $net
}
set core_chains {}
for {set chain $::env(SCAN_FIRST_CHAIN)} {$chain < $::env(SCAN_CHAINS) - 1} {incr chain} {
    lappend core_chains [scan_net $chain]
}
set register_chain [scan_net [expr {$::env(SCAN_CHAINS) - 1}]]

# Flip-flops by clock domain
set register_domain {}
foreach cell [all_registers -clock s_axil_aclk -cells] {
    dict set register_domain [[sta::sta_to_db_inst $cell] getName] 1
}
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master findMTerm D] ne "NULL" && [$master getName] ne $::env(SCAN_CELL)} {
        lappend flops $inst
    }
}

# Replacement
# The new cell keeps the old one's name, place and the nets on D, CLK,
# RESET_B and Q, so the function is unchanged while scan_en is low.
set core_count 0
set register_count 0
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
    if {[dict exists $register_domain $name]} {
        set scan_input $register_chain
        incr register_count
    } else {
        set scan_input [lindex $core_chains [expr {$core_count % [llength $core_chains]}]]
        incr core_count
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect $scan_input
}

# Until the chains are stitched after placement, each takes its scan data
# from its input pin alone. These nets are kept from buffering so that
# repair spends no cells on them.
foreach net [concat $core_chains [list $register_chain]] {
    $net setDoNotTouch 1
}
puts "Replaced $core_count core and $register_count register-clock flip-flops with $::env(SCAN_CELL)"

write_db $::env(OUTPUT_NAME).odb
write_def $::env(OUTPUT_NAME).def
