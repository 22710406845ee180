# ----------------------------------------------------------------------------
# scan_swap.tcl : plain flops to scan flops by database edit
# ----------------------------------------------------------------------------

source flow/setup.tcl

read_stage 2_5_pdn
set db    [ord::get_db]
set block [ord::get_db_block]

# Each DFFHQN or DFFLQN is rebuilt as the SDFH or SDFL of the same drive and
# threshold under the same name, because scan_replace crashes on ASAP7. Both
# give QN = !D with SE low.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "port scan_en has no net"
}

# SI stays open until the chains are stitched by placement. Flops with an
# asynchronous reset have no scan version and are kept.
set swapped [dict create]
set kept    [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavour]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
            && ![string match SDF* $master_name] && ![string match ICG* $master_name]} {
            dict incr kept $master_name
        }
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master_name"
    }

    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    dict incr swapped $master_name
}
global_connect

# Swap counts
set total 0
dict for {master_name count} $swapped {
    puts [format "swapped %6d %s" $count $master_name]
    incr total $count
}
dict for {master_name count} $kept {
    puts [format "kept    %6d %s" $count $master_name]
}
puts "scan flops: $total"

save_stage 3_1_scan
