# ============================================================================
# top_database.tcl  top database on the patched partition's abstract
# ============================================================================

# The top's layout is release 1.3's. It is read here with the round's
# partition abstract in place of the release one and written as the ECO's
# database, which the sign-off compares with the release DEF.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(TOP_RELEASE_DEF)

set block [ord::get_db_block]
puts "top_database: [llength [$block getInsts]] cells, [llength [$block getNets]] nets"

write_db $::env(ECO_TOP)/final.odb
write_def $::env(ECO_TOP)/final.def
