# ----------------------------------------------------------------------------
# taps.txt : release 1.0 signals that revision 1.1 taps
# ----------------------------------------------------------------------------
# Each tap is found in the 1.0 netlist by its function over register outputs
# Q(), register next states D() and ports P(). The counters are one flattened
# vector in the netlist, malformed packets at bit 80 and dropped frames at
# bit 64. Bit 0 of a counter toggles exactly on its event.

# Error summary
malformed_count     Q("ingest.counter[80]")
malformed_count_next D("ingest.counter[80]")
dropped_count       Q("ingest.counter[64]")
dropped_count_next  D("ingest.counter[64]")
snapshot            Q("ingest.snapshot")
snapshot_n          ~Q("ingest.snapshot")
reset_n             MUX(P("scan_mode"), Q("reset_sync.second_stage"), P("rst_n"))

# Beat 4 of the status word, ahead of the select between status and samples.
# The select of a bit that was zero in beat 4 may hold !beat[2] as well.
status_load         (~Q("beam_out_valid") | P("beam_out_ready")) & (Q("output_stage.status_active") | (Q("ingest.status_pending") & ~Q("ingest.snapshot") & ~Q("output_stage.status_hold")))
status_load_low     ~Q("output_stage.status_beat[2]") & (~Q("beam_out_valid") | P("beam_out_ready")) & (Q("output_stage.status_active") | (Q("ingest.status_pending") & ~Q("ingest.snapshot") & ~Q("output_stage.status_hold")))
status_beat_4       Q("output_stage.status_beat[2]")
status_beat_4_n     ~Q("output_stage.status_beat[2]")
status_word_5       ~Q("output_stage.status_beat[2]") & MUX(Q("output_stage.status_beat[1]"), MUX(Q("output_stage.status_beat[0]"), Q("ingest.status_counters[5]"), Q("ingest.status_counters[37]")), MUX(Q("output_stage.status_beat[0]"), Q("ingest.status_counters[69]"), Q("ingest.status_counters[101]")))
status_word_10      ~Q("output_stage.status_beat[2]") & MUX(Q("output_stage.status_beat[1]"), MUX(Q("output_stage.status_beat[0]"), Q("ingest.status_counters[10]"), Q("ingest.status_counters[42]")), MUX(Q("output_stage.status_beat[0]"), Q("ingest.status_counters[74]"), Q("ingest.status_counters[106]")))
