# Parasitics of a routed database, extracted in a session of their own
# Usage: STAGE_INPUT=db.odb SPEF_OUTPUT=file.spef openroad -no_init -exit flow/extract.tcl
#
# extract_parasitics orders the nets' wires again, and that rewrite does not
# keep their geometry: route-4's ECO, which extracted and then routed in one
# session, met a connectivity break on a net it had not changed and 1.47
# million violations in the router's first pass. The session that extracts
# therefore writes the SPEF and never the database.
source flow/setup.tcl

# Nets named after an instance
# The trunk names each of its buffers after the net it drives, and a SPEF
# node of such a net reads as a pin of the buffer, so those nets come
# without parasitics. They get the suffix that the final stage gives them,
# here and in the session that reads the SPEF.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# The kit gives one set of extraction rules, so both corners share its RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUTPUT)
