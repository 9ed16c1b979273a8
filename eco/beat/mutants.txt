# Mutants of the release 1.1 beat check and enable, one a line: name, module, sed expression on the
# module's file, runs and, for a mutant that no run can catch, its reason, separated by tabs
# Each must make one of its runs fail. A comma joins the plusargs of one run, and xcheck is the X check.
keep_zero_passes	tpe_shadow	s/assign beat_check.fits = \|beat.keep \& /assign beat_check.fits = /	+test=errors
no_flight_check	tpe_shadow	s/ \& ~half_in_flight\[half\];/;/	+test=errors
no_window_check	tpe_shadow	s/ \& ~check_window\[place\]//	+test=errors
ahead_ignored	tpe_shadow	s/\(\{1'b0, place\} < check_ahead\) \& //	+test=errors
block_ignored	tpe_shadow	s/matched\[half\] = in_ring \& \(block == \(carry\[half\] \? next_block : parse_block\)\);/matched[half] = in_ring;/	+test=errors
carry_ignored	tpe_shadow	s/\(carry\[half\] \? next_block : parse_block\)/parse_block/	+test=errors
range_ignored	tpe_shadow	s/in_ring = \(block \& ~mask\) == 8'd0;/in_ring = 1'b1;/	+test=errors	equivalent by reasoning: an enabled ring's parse index lies within its size, so an index that matches it or its successor is in the ring
disabled_never_returns	tpe_shadow	s/ \| \(head_check.fits \& ~head_check.enabled \& ~head_check.none_outstanding\)//	+test=enable
disabled_returns_when_idle	tpe_shadow	s/ \& ~head_check.none_outstanding\)/)/	xcheck
every_landing_reported	tpe_shadow	s/land_valid_q <= land \& head_counts;/land_valid_q <= land;/	+test=errors +test=enable
failed_beat_written	tpe_shadow	s/land \& head_accept \& head_passes \& head.keep\[half\]/land \& head_accept \& head.keep[half]/	+test=errors
late_stage_ignored	tpe_shadow	s/assign same_pair\[3\] = late_valid_q \&/assign same_pair[3] = 1'b0 \&/	+test=errors
report_stage_ignored	tpe_shadow	s/assign same_pair\[2\] = land_valid_q \&/assign same_pair[2] = 1'b0 \&/	+test=errors
lookahead_from_parse	tpe_fetch	s/assign stage2_lookahead = \(snapshot_parse \+ \{7'd0, snapshot_ahead\}\) \& stage2_mask;/assign stage2_lookahead = snapshot_parse \& stage2_mask;/	+test=workload
lookahead_unmasked	tpe_fetch	s/assign stage2_lookahead = \(snapshot_parse \+ \{7'd0, snapshot_ahead\}\) \& stage2_mask;/assign stage2_lookahead = snapshot_parse + {7'd0, snapshot_ahead};/	+test=workload +test=random,+seed=1 +test=enable
address_without_lookahead	tpe_fetch	s/\+ \{48'd0, stage3_lookahead_q\};/;/	+test=workload
busy_on_enable	tpe_ring_sched	s/end else if \(picked\) begin/end else if (activate | picked) begin/	+test=latency +test=enable
base_low_half_lost	tpe_fetch	s/\{20\{!base_write_high_q\}\}/{20{1'b0}}/	+test=registers
