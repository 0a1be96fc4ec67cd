# One planted fault for a flow check: FAULT_CASE=NAME laypnr -exit tools/flow_fault.tcl
#
# Each case must make its check stop with an error; the make target reads the message.

set fault $::env(FAULT_CASE)
foreach lib $::env(FAULT_LIBS) { read_liberty $lib }
set results $::env(RESULTS_DIR)
set ::env(PROJECT_DIR) [pwd]
set ::env(REPORTS_DIR) $::env(FAULT_DIR)

switch $fault {
    unmatched_query - unconstrained_reset {
        read_db $results/3_3_place_gp.odb
        set ::env(PROJECT_SDC) tests/cases/$fault.sdc
        read_sdc $::env(PROJECT_SDC)
        set status [catch { source flow/check_constraints.tcl } message]
    }
    illegal_macro {
        read_db $results/2_floorplan.odb
        set block [ord::get_db_block]
        set moved ""
        foreach inst [$block getInsts] {
            if {[string match *u_pool_v0* [$inst getName]] && [[$inst getMaster] isBlock]} { set moved $inst }
        }
        $moved setPlacementStatus PLACED
        $moved setLocation [ord::microns_to_dbu [expr {$::env(NOTCH_X) + 10}]] [ord::microns_to_dbu [expr {$::env(NOTCH_Y) + 10}]]
        set status [catch { source flow/check_macros.tcl } message]
    }
    unconnected_supply {
        read_db $results/2_floorplan.odb
        set block [ord::get_db_block]
        clear_global_connect
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] fault_buffer]
        $cell setLocation [ord::microns_to_dbu 20] [ord::microns_to_dbu 20]
        $cell setPlacementStatus PLACED
        set status [catch { source flow/check_supply.tcl } message]
    }
    default { error "flow_fault: no case $fault" }
}
puts "flow_fault: $fault: [expr {$status ? "stopped" : "passed"}]: $message"
exit [expr {$status ? 0 : 1}]
