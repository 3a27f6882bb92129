// ============================================================================
// system_cuts_read.f  Alignment control, also cut for the read proof
// ============================================================================
--blackboxed-module engine_align
