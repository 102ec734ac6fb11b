# Extraction of an ECO round's DEF with the kit's rules, one SPEF a corner

# Sign-off times the slow corner with maximum RC and the fast one with
# minimum RC. For this kit both are the nominal extraction with its
# capacitance scaled, by 1.12 and 0.88, and its resistance kept. Each
# adjust_rc scales the extracted values, not those of the last call.
if {[catch {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_def $::env(EXTRACT_DEF)
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $::env(EXTRACT_SPEF).typical

    adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
    write_spef $::env(EXTRACT_SPEF).slow

    adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
    write_spef $::env(EXTRACT_SPEF).fast
} message]} {
    puts "Error: $message"
    exit 1
}
