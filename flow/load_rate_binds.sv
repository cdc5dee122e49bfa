// ============================================================================
// load_rate_binds.sv: one load rate probe on each register group of release
// 1.2's RTL that no clock gate serves and that holds 8 or more bits over its
// unit's instances
// ============================================================================
// Read by make load-rate (flow/load_rate.mk) with the RTL of release 1.2.
// Each probe's load is the register's load condition in its unit's own
// signals. KIND "enable": the condition of the if around the assignment.
// KIND "every-cycle": the RTL assigns the register in every cycle, and load
// is the condition under which the next value can differ from the present
// one, or under which the value is used. A group whose parts load on
// different conditions (one per stream or per buffer entry) gives one lane
// per part, lane i for element i. flow/load_rate.py reads this file for the
// condition of each probe: keep one bind per statement, with .load last.
// Also probed, under 8 bits: lmx_queue_sp read_bank and hold_bank.

// ----------------------------------------------------------------------------
// lmx_secded_enc: queue write register
// ----------------------------------------------------------------------------

// word: if (load)
bind lmx_secded_enc load_rate_probe #(.REGISTER("word"), .CLOCK("clk"), .BITS(64), .KIND("enable"))
  u_load_rate_enc_word (.clk(clk), .rst_n(rst_n), .load(load));

// word_valid: if (in_ready)
bind lmx_secded_enc load_rate_probe #(.REGISTER("word_valid"), .CLOCK("clk"), .BITS(1), .KIND("enable"))
  u_load_rate_enc_word_valid (.clk(clk), .rst_n(rst_n), .load(in_ready));

// ----------------------------------------------------------------------------
// lmx_counter: event counters
// ----------------------------------------------------------------------------

// count: if (clear) ... else if (inc)
bind lmx_counter load_rate_probe #(.REGISTER("count"), .CLOCK("clk"), .BITS(32), .KIND("enable"))
  u_load_rate_counter_count (.clk(clk), .rst_n(rst_n), .load(clear | inc));

// ----------------------------------------------------------------------------
// lmx_queue_sp: single-port queue
// ----------------------------------------------------------------------------

// hold_data: loads every cycle; the holding register is only read after an
// accepted word (hold_valid follows accept & collision), so accept
bind lmx_queue_sp load_rate_probe #(.REGISTER("hold_data"), .CLOCK("clk"), .BITS(64), .KIND("every-cycle"))
  u_load_rate_qsp_hold_data (.clk(clk), .rst_n(rst_n), .load(accept));

// hold_address: loads every cycle; read with hold_data, so accept
bind lmx_queue_sp load_rate_probe #(.REGISTER("hold_address"), .CLOCK("clk"), .BITS(8), .KIND("every-cycle"))
  u_load_rate_qsp_hold_address (.clk(clk), .rst_n(rst_n), .load(accept));

// hold_bank: loads every cycle; read with hold_data, so accept
bind lmx_queue_sp load_rate_probe #(.REGISTER("hold_bank"), .CLOCK("clk"), .BITS(1), .KIND("every-cycle"))
  u_load_rate_qsp_hold_bank (.clk(clk), .rst_n(rst_n), .load(accept));

// stored: recomputed every cycle; it changes with an accepted word, a read
// or a held word written (writes_if_idle, writes_if_read)
bind lmx_queue_sp load_rate_probe #(.REGISTER("stored"), .CLOCK("clk"), .BITS(10), .KIND("every-cycle"))
  u_load_rate_qsp_stored (.clk(clk), .rst_n(rst_n), .load(accept | rd_ack | hold_valid));

// occupied: recomputed every cycle; it changes with an accepted word or a
// read (occupied_after)
bind lmx_queue_sp load_rate_probe #(.REGISTER("occupied"), .CLOCK("clk"), .BITS(10), .KIND("every-cycle"))
  u_load_rate_qsp_occupied (.clk(clk), .rst_n(rst_n), .load(accept | rd_ack));

// write_index: if (accept)
bind lmx_queue_sp load_rate_probe #(.REGISTER("write_index"), .CLOCK("clk"), .BITS(9), .KIND("enable"))
  u_load_rate_qsp_write_index (.clk(clk), .rst_n(rst_n), .load(accept));

// read_index: if (rd_ack)
bind lmx_queue_sp load_rate_probe #(.REGISTER("read_index"), .CLOCK("clk"), .BITS(9), .KIND("enable"))
  u_load_rate_qsp_read_index (.clk(clk), .rst_n(rst_n), .load(rd_ack));

// read_bank: loads read_index[0] every cycle; it selects rd_data in the
// cycle after a read, so rd_ack
bind lmx_queue_sp load_rate_probe #(.REGISTER("read_bank"), .CLOCK("clk"), .BITS(1), .KIND("every-cycle"))
  u_load_rate_qsp_read_bank (.clk(clk), .rst_n(rst_n), .load(rd_ack));

// ----------------------------------------------------------------------------
// lmx_queue_tp: shared two-port queue, one lane per stream
// ----------------------------------------------------------------------------

// count: recomputed every cycle; count_if_idle and count_if_read differ
// from count when a write and a read do not come together
bind lmx_queue_tp load_rate_probe #(.REGISTER("count"), .CLOCK("clk"), .BITS(27), .LANES(3), .KIND("every-cycle"))
  u_load_rate_qtp_count (.clk(clk), .rst_n(rst_n), .load(write_grant ^ rd_ack));

// read_offset: recomputed every cycle; it steps on a read, and returns to 0
// when a read drains the stream (a stream is only drained by a read, so the
// idle branch's return to 0 finds it at 0)
bind lmx_queue_tp load_rate_probe #(.REGISTER("read_offset"), .CLOCK("clk"), .BITS(24), .LANES(3), .KIND("every-cycle"))
  u_load_rate_qtp_read_offset (.clk(clk), .rst_n(rst_n), .load(rd_ack));

// write_offset: recomputed every cycle; it steps on a write grant
// (write_offset_step), and returns to 0 when a read drains the stream
bind lmx_queue_tp load_rate_probe #(.REGISTER("write_offset"), .CLOCK("clk"), .BITS(24), .LANES(3), .KIND("every-cycle"))
  u_load_rate_qtp_write_offset (.clk(clk), .rst_n(rst_n), .load(write_grant | (rd_ack & drained_if_read)));

// ----------------------------------------------------------------------------
// lmx_prefetch: prefetch buffer per stream (bits follow DEPTH)
// ----------------------------------------------------------------------------

// occupied: recomputed every cycle; occupied_next differs when a grant and a
// read acknowledge do not come together
bind lmx_prefetch load_rate_probe #(.REGISTER("occupied"), .CLOCK("clk"), .BITS($bits(occupied)), .KIND("every-cycle"))
  u_load_rate_pf_occupied (.clk(clk), .rst_n(rst_n), .load(grant ^ rd_ack));

// held: recomputed every cycle; held_next differs when a grant and a read's
// data do not come together
bind lmx_prefetch load_rate_probe #(.REGISTER("held"), .CLOCK("clk"), .BITS($bits(held)), .KIND("every-cycle"))
  u_load_rate_pf_held (.clk(clk), .rst_n(rst_n), .load(grant ^ rd_valid));

// out_slot: loads read_slot every cycle; it changes when read_slot has
// moved (the cycle after a grant)
bind lmx_prefetch load_rate_probe #(.REGISTER("out_slot"), .CLOCK("clk"), .BITS($bits(out_slot)), .KIND("every-cycle"))
  u_load_rate_pf_out_slot (.clk(clk), .rst_n(rst_n), .load(out_slot != read_slot));

// write_slot: if (rd_valid)
bind lmx_prefetch load_rate_probe #(.REGISTER("write_slot"), .CLOCK("clk"), .BITS($bits(write_slot)), .KIND("enable"))
  u_load_rate_pf_write_slot (.clk(clk), .rst_n(rst_n), .load(rd_valid));

// read_slot: if (grant)
bind lmx_prefetch load_rate_probe #(.REGISTER("read_slot"), .CLOCK("clk"), .BITS($bits(read_slot)), .KIND("enable"))
  u_load_rate_pf_read_slot (.clk(clk), .rst_n(rst_n), .load(grant));

// head_valid: recomputed every cycle from held_after; it changes only on a
// grant or a read's data
bind lmx_prefetch load_rate_probe #(.REGISTER("head_valid"), .CLOCK("clk"), .BITS(1), .KIND("every-cycle"))
  u_load_rate_pf_head_valid (.clk(clk), .rst_n(rst_n), .load(grant | rd_valid));

// ----------------------------------------------------------------------------
// lmx_sched: grant loop, one lane per stream
// ----------------------------------------------------------------------------

// deficit: if (stream_empty[i]) ... else if (round_robin_grant[i]) ... else if (topup[i])
bind lmx_sched load_rate_probe #(.REGISTER("deficit"), .CLOCK("clk"), .BITS(104), .LANES(8), .KIND("enable"))
  u_load_rate_sched_deficit (.clk(clk), .rst_n(rst_n), .load(stream_empty | round_robin_grant | topup));

// deficit_positive: the same if-conditions as deficit
bind lmx_sched load_rate_probe #(.REGISTER("deficit_positive"), .CLOCK("clk"), .BITS(8), .LANES(8), .KIND("enable"))
  u_load_rate_sched_deficit_positive (.clk(clk), .rst_n(rst_n), .load(stream_empty | round_robin_grant | topup));

// credit: recomputed every cycle; credit_if_idle and credit_if_grant differ
// from credit only on a grant, a reload or a credit return
bind lmx_sched load_rate_probe #(.REGISTER("credit"), .CLOCK("clk"), .BITS(80), .LANES(8), .KIND("every-cycle"))
  u_load_rate_sched_credit (.clk(clk), .rst_n(rst_n), .load(grant | credit_reload | crd_inc));

// credit_available: recomputed every cycle with credit, the same condition
bind lmx_sched load_rate_probe #(.REGISTER("credit_available"), .CLOCK("clk"), .BITS(8), .LANES(8), .KIND("every-cycle"))
  u_load_rate_sched_credit_available (.clk(clk), .rst_n(rst_n), .load(grant | credit_reload | crd_inc));

// credit_error: recomputed every cycle; it changes only on its clear or its
// set term
bind lmx_sched load_rate_probe #(.REGISTER("credit_error"), .CLOCK("clk"), .BITS(8), .LANES(8), .KIND("every-cycle"))
  u_load_rate_sched_credit_error (.clk(clk), .rst_n(rst_n), .load(error_clear | (crd_inc & ~credit_reload & ~grant & at_limit)));

// tokens: assigned in every cycle (if (priority_grant) ... else); it changes
// on a control grant or when tokens_next[0] differs (a rate below the cap)
bind lmx_sched load_rate_probe #(.REGISTER("tokens"), .CLOCK("clk"), .BITS(20), .KIND("every-cycle"))
  u_load_rate_sched_tokens (.clk(clk), .rst_n(rst_n), .load(priority_grant | (tokens_next[0] != tokens)));

// pointer_mask: if (|round_robin_grant)
bind lmx_sched load_rate_probe #(.REGISTER("pointer_mask"), .CLOCK("clk"), .BITS(8), .KIND("enable"))
  u_load_rate_sched_pointer_mask (.clk(clk), .rst_n(rst_n), .load(|round_robin_grant));

// ----------------------------------------------------------------------------
// lmx_head: head select and output buffer
// ----------------------------------------------------------------------------

// buffer: entry k < 3: if (push & (place == k)) ... else if (pop); entry 3:
// if (push & (place == 3)); lane k for entry k
bind lmx_head load_rate_probe #(.REGISTER("buffer"), .CLOCK("clk"), .BITS(256), .LANES(4), .KIND("enable"))
  u_load_rate_head_buffer (.clk(clk), .rst_n(rst_n), .load({push & (place == 3'd3), (push & (place == 3'd2)) | pop, (push & (place == 3'd1)) | pop, (push & (place == 3'd0)) | pop}));

// sequence_count: if (granted[i])
bind lmx_head load_rate_probe #(.REGISTER("sequence_count"), .CLOCK("clk"), .BITS(48), .LANES(8), .KIND("enable"))
  u_load_rate_head_sequence_count (.clk(clk), .rst_n(rst_n), .load(granted));

// granted: loads grant every cycle; it changes when grant differs from it
bind lmx_head load_rate_probe #(.REGISTER("granted"), .CLOCK("clk"), .BITS(8), .KIND("every-cycle"))
  u_load_rate_head_granted (.clk(clk), .rst_n(rst_n), .load(grant != granted));

// sent: a pulse loaded every cycle; it changes on a pop or when a pulse ends
bind lmx_head load_rate_probe #(.REGISTER("sent"), .CLOCK("clk"), .BITS(8), .KIND("every-cycle"))
  u_load_rate_head_sent (.clk(clk), .rst_n(rst_n), .load(pop | (|sent)));

// ----------------------------------------------------------------------------
// lmx_in_skid: stream input register (the beats are gated already)
// ----------------------------------------------------------------------------

// ready_q: loads ~spare_valid_next every cycle; it changes when spare_valid
// is set (spare_load) or cleared (head_free & spare_valid)
bind lmx_in_skid load_rate_probe #(.REGISTER("ready_q"), .CLOCK("clk"), .BITS(1), .KIND("every-cycle"))
  u_load_rate_skid_ready_q (.clk(clk), .rst_n(rst_n), .load(spare_load | (head_free & spare_valid)));

// spare_valid: loads spare_valid_next every cycle, the same condition
bind lmx_in_skid load_rate_probe #(.REGISTER("spare_valid"), .CLOCK("clk"), .BITS(1), .KIND("every-cycle"))
  u_load_rate_skid_spare_valid (.clk(clk), .rst_n(rst_n), .load(spare_load | (head_free & spare_valid)));

// head_valid: recomputed every cycle; it changes when the head loads or is
// taken
bind lmx_in_skid load_rate_probe #(.REGISTER("head_valid"), .CLOCK("clk"), .BITS(1), .KIND("every-cycle"))
  u_load_rate_skid_head_valid (.clk(clk), .rst_n(rst_n), .load(head_load | (head_valid & m_ready)));

// ----------------------------------------------------------------------------
// lmx_axil: AXI4-Lite slave, on aclk
// ----------------------------------------------------------------------------

// r_data: if (ar_held)
bind lmx_axil load_rate_probe #(.REGISTER("r_data"), .CLOCK("aclk"), .BITS(32), .KIND("enable"))
  u_load_rate_axil_r_data (.clk(aclk), .rst_n(rst_n), .load(ar_held));

// w_data: if (w_take)
bind lmx_axil load_rate_probe #(.REGISTER("w_data"), .CLOCK("aclk"), .BITS(32), .KIND("enable"))
  u_load_rate_axil_w_data (.clk(aclk), .rst_n(rst_n), .load(w_take));

// ar_addr: if (ar_take)
bind lmx_axil load_rate_probe #(.REGISTER("ar_addr"), .CLOCK("aclk"), .BITS(12), .KIND("enable"))
  u_load_rate_axil_ar_addr (.clk(aclk), .rst_n(rst_n), .load(ar_take));

// aw_addr: if (aw_take)
bind lmx_axil load_rate_probe #(.REGISTER("aw_addr"), .CLOCK("aclk"), .BITS(12), .KIND("enable"))
  u_load_rate_axil_aw_addr (.clk(aclk), .rst_n(rst_n), .load(aw_take));

// ----------------------------------------------------------------------------
// lmx: top level, on clk behind its synchronized reset
// ----------------------------------------------------------------------------

// null_count: assigned in every cycle (if (clear_pulse) ... else); it
// changes on a clear or a null beat
bind lmx load_rate_probe #(.REGISTER("null_count"), .CLOCK("clk"), .BITS(32), .KIND("every-cycle"))
  u_load_rate_top_null_count (.clk(clk), .rst_n(clk_rst_n), .load(clear_pulse | (|null_beat)));

// inject_pending: if (inject_pulse && inject_stream == s) ... else if (inj_done[s]); lane s
bind lmx load_rate_probe #(.REGISTER("inject_pending"), .CLOCK("clk"), .BITS(8), .LANES(8), .KIND("enable"))
  u_load_rate_top_inject_pending (.clk(clk), .rst_n(clk_rst_n), .load(({8{inject_pulse}} & (8'd1 << inject_stream)) | inj_done));
