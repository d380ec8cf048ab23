# Route guides of a global-routed database, as it stands after the stage's own repairs
read_db $::env(TRACE_ODB)
write_guides $::env(TRACE_GUIDES)
