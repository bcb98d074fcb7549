# Full scan: every flop becomes its scan twin

# ASAP7 has a scan flop only for the rising-edge flop without reset (DFFHQN to SDFH), and the
# RTL resets synchronously, so any other register master stops the flow here.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        if {$twin eq "NULL"} {
            lappend refused "[$inst getName] ($name)"
            continue
        }

        # The twin has two more pins, so swapMaster refuses it: build it afresh under the
        # same name and move the connections over.
        set register [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $register]
        foreach {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        incr swapped
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name]
               && ![string match SDFH* $name]} {
        lappend refused "[$inst getName] ($name)"
    }
}
if {[llength $refused]} {
    error "No scan twin for [llength $refused] registers: [lrange $refused 0 9]"
}
puts "Scan replacement: $swapped flops now SDFH"

# Scan enable reaches every scan flop now. The chains are stitched after global placement.
set port [$block findBTerm scan_en]
set scan_enable [$port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $port connect $scan_enable
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SE] connect $scan_enable
    }
}
