# Hand-off views of the routed block, written from the final database.
#
#   VIEW=lef      abstract LEF
#   VIEW=netlist  final netlist, without fill and tap cells
#   VIEW=sdc      the constraints of VIEW_MODE (func or shift), with the clock arrivals of the
#                 built tree written out
#   VIEW=spef     extracted parasitics
#   VIEW=liberty  timing model at VIEW_CORNER, with VIEW_LIBERTY the corner's cell libraries
#
# One session writes one view, and a Liberty view has only its own corner loaded: with
# several corners loaded, a fast view took the slow clock-to-output.
set database $::env(VIEW_DATABASE)
set out $::env(VIEW_OUT)
set view $::env(VIEW)
file mkdir [file dirname $out]

proc read_constraints {mode} {
    set ::clock_tree_built 1
    read_sdc $::env(PROJECT_DIR)/constraints/sorong_bst_$mode.sdc
    set_propagated_clock [all_clocks]
}

switch $view {
    lef {
        read_db $database
        write_abstract_lef -bloat_occupied_layers $out
    }
    netlist {
        read_db $database
        set physical {}
        foreach inst [[ord::get_db_block] getInsts] {
            set master [[$inst getMaster] getName]
            if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
                lappend physical $master
            }
        }
        write_verilog -remove_cells [lsort -unique $physical] $out
    }
    sdc {
        foreach lib $::env(VIEW_LIBERTY) {
            read_liberty $lib
        }
        read_db $database
        read_constraints $::env(VIEW_MODE)
        write_sdc -no_timestamp $out
    }
    spef {
        read_db $database
        extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
        write_spef $out
    }
    liberty {
        foreach lib $::env(VIEW_LIBERTY) {
            read_liberty $lib
        }
        read_db $database
        read_constraints func
        read_spef $::env(VIEW_SPEF)
        write_timing_model -library_name sorong_bst_$::env(VIEW_CORNER) $out
    }
    default {
        error "views: unknown view $view"
    }
}
puts "views: wrote $view to $out"
