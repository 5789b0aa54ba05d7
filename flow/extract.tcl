# Parasitics of a routed database, written as SPEF by a session that writes no database.
# extract_parasitics reorders each net's wire in the database that it reads, and in doing so drops the router's
# patch rectangles (the short M2 and M3 pieces that give a via its enclosure and a wire its area) and the
# extensions of wire ends. A database written after it breaks the router's rules: on run 24 the Vt-swap ECO
# extracted and then wrote its database, and the router's own check found 17,773 markers in a 20 x 25 um window of
# it (shorts, rectangle-only, minimum area, end-of-line spacing) against none in the same window of the route;
# the GDS lost wires and sign-off's deck found M2 enclosures of V1 under 5 nm on the stacked vias.
# So every stage that needs the routed wires' parasitics reads a SPEF from this script, and extracts in no
# session that writes a database.
#   EXTRACT_INPUT   the routed database
#   EXTRACT_OUTPUT  the SPEF (one set of extraction rules serves every corner)
read_db $::env(EXTRACT_INPUT)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file delete $::env(EXTRACT_OUTPUT)
# write_spef only warns when nothing was extracted
write_spef $::env(EXTRACT_OUTPUT)
if {![file exists $::env(EXTRACT_OUTPUT)]} {
  error "no parasitics extracted from $::env(EXTRACT_INPUT)"
}
