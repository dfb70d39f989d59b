# Database of the ECO from its spliced DEF

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_FINAL_DEF)
write_db $::env(OUTPUT_NAME).odb
