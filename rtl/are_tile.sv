// =============================================================================
// are_tile.sv -- ARE tile top level
// =============================================================================

module are_tile
  import are_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          clk_ring,
  input  logic                          rst_core_n,
  input  logic                          rst_ring_n,

  input  logic                          scan_en,
  // The top's own chains are connected by scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS_TILE-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS_TILE-1:0]   scan_out,

  input  logic                          lnk_n_rx_valid,
  input  logic [FLIT_BITS-1:0]          lnk_n_rx_flit,
  output logic [1:0]                    lnk_n_rx_credit,
  output logic                          lnk_n_tx_valid,
  output logic [FLIT_BITS-1:0]          lnk_n_tx_flit,
  input  logic [1:0]                    lnk_n_tx_credit,
  output logic                          lnk_n_up_out,
  input  logic                          lnk_n_up_in,

  input  logic                          lnk_e_rx_valid,
  input  logic [FLIT_BITS-1:0]          lnk_e_rx_flit,
  output logic [1:0]                    lnk_e_rx_credit,
  output logic                          lnk_e_tx_valid,
  output logic [FLIT_BITS-1:0]          lnk_e_tx_flit,
  input  logic [1:0]                    lnk_e_tx_credit,
  output logic                          lnk_e_up_out,
  input  logic                          lnk_e_up_in,

  input  logic                          lnk_s_rx_valid,
  input  logic [FLIT_BITS-1:0]          lnk_s_rx_flit,
  output logic [1:0]                    lnk_s_rx_credit,
  output logic                          lnk_s_tx_valid,
  output logic [FLIT_BITS-1:0]          lnk_s_tx_flit,
  input  logic [1:0]                    lnk_s_tx_credit,
  output logic                          lnk_s_up_out,
  input  logic                          lnk_s_up_in,

  input  logic                          lnk_w_rx_valid,
  input  logic [FLIT_BITS-1:0]          lnk_w_rx_flit,
  output logic [1:0]                    lnk_w_rx_credit,
  output logic                          lnk_w_tx_valid,
  output logic [FLIT_BITS-1:0]          lnk_w_tx_flit,
  input  logic [1:0]                    lnk_w_tx_credit,
  output logic                          lnk_w_up_out,
  input  logic                          lnk_w_up_in,
  input  logic                          tm_in_valid,
  output logic                          tm_in_ready,
  input  logic [CONTEXT_BITS-1:0]       tm_in_context,
  input  logic [7:0]                    tm_in_beat,
  input  logic [2*DATA_BITS-1:0]        tm_in_data,

  input  logic                          tm_in_cmd_valid,
  output logic                          tm_in_cmd_ready,
  input  logic [1:0]                    tm_in_cmd_op,
  input  logic [CONTEXT_BITS-1:0]       tm_in_cmd_context,

  input  logic                          tm_out_req_valid,
  output logic                          tm_out_req_ready,
  input  logic                          tm_out_req_op,
  input  logic [CONTEXT_BITS-1:0]       tm_out_req_context,
  output logic                          tm_out_valid,
  input  logic                          tm_out_ready,
  output logic [2*DATA_BITS-1:0]        tm_out_data,

  input  logic                          ring_in_valid,
  input  logic [31:0]                   ring_in_data,
  output logic                          ring_out_valid,
  output logic [31:0]                   ring_out_data
);

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic core_reset_n;
  logic ring_reset_n;
  logic core_reset;
  logic ring_reset;

  are_reset_sync u_reset_sync_core (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .reset_out_n (core_reset_n)
  );

  are_reset_sync u_reset_sync_ring (
    .clk         (clk_ring),
    .reset_in_n  (rst_ring_n),
    .reset_out_n (ring_reset_n)
  );

  assign core_reset = ~core_reset_n;
  assign ring_reset = ~ring_reset_n;

  assign scan_out[SCAN_CHAINS_TILE-1:4*SCAN_CHAINS_PORT] = '0;

  // ===========================================================================
  // Partitions
  // ===========================================================================

  logic [3:0]                          stream_valid;
  logic [3:0][1:0]                     stream_op;
  logic [3:0][1:0]                     stream_target;
  logic [3:0]                          stream_class;
  logic [3:0][FLIT_BITS-1:0]           stream_flit;
  logic [3:0]                          forward_valid;
  logic [3:0][1:0]                     forward_op;
  logic [3:0]                          forward_class;
  logic [3:0][FLIT_BITS-1:0]           forward_flit;
  logic [3:0]                          turn_valid;
  logic [3:0][CONTEXT_BITS-1:0]        turn_context;
  logic [3:0][3:0]                     turn_word;
  logic [3:0][DATA_BITS-1:0]           turn_data;
  logic [3:0][1:0]                     forward_credit_out;
  logic [3:0][1:0]                     forward_credit_in;
  logic [3:0]                          turn_credit_out;
  logic [3:0][3:0]                     turn_credit_in;
  logic [3:0]                          result_credit_out;
  logic [3:0]                          result_credit_in;

  logic [3:0]                          request_valid;
  logic [3:0][CONTEXT_BITS-1:0]        request_context;
  logic [3:0][WORD_BITS-1:0]           request_word;
  logic [3:0][DATA_BITS-1:0]           operand_data;

  logic [3:0]                          pb_rd_req_valid;
  logic [3:0]                          pb_rd_req_ready;
  logic [7:0]                          pb_rd_req_address;
  logic [3:0]                          pb_rd_data_valid;
  logic [3:0][DATA_BITS-1:0]           pb_rd_data;

  logic [3:0]                          event_valid;
  logic [3:0][1:0]                     event_kind;
  logic [3:0][CONTEXT_BITS-1:0]        event_context;
  logic [3:0]                          write_valid;
  logic [3:0]                          write_kind;
  logic [3:0][CONTEXT_BITS-1:0]        write_context;
  logic [3:0]                          drop;
  logic [3:0]                          link_up;
  logic [TRACKER_CONTEXTS-1:0]         context_staged;
  logic [TRACKER_CONTEXTS-1:0]         context_released;
  logic [3:0]                          origin_valid;
  logic [3:0][CONTEXT_BITS-1:0]        origin_context;
  logic [3:0]                          origin_ready;
  logic                                partition_abort_valid;
  logic [CONTEXT_BITS-1:0]             partition_abort_context;

  logic [3:0]                          link_enable;
  logic [3:0]                          add_phase;
  logic [3:0][4:0]                     position;
  logic [3:0][4:0]                     origin;
  logic [3:0][1:0]                     turn_target;
  logic [3:0][9:0]                     pass_count;
  logic [1:0][15:0]                    upper_pairs;
  logic [1:0]                          group_busy;

  are_port u_port_n (
    .clk                (clk_core),
    .reset              (core_reset),
    .cfg_index          (2'(PORT_N)),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:0]),
    .scan_out           (scan_out[7:0]),
    .rx_flit            (lnk_n_rx_flit),
    .rx_valid           (lnk_n_rx_valid),
    .rx_credit          (lnk_n_rx_credit),
    .tx_flit            (lnk_n_tx_flit),
    .tx_valid           (lnk_n_tx_valid),
    .tx_credit          (lnk_n_tx_credit),
    .up_out             (lnk_n_up_out),
    .up_in              (lnk_n_up_in),
    .fwd_out_valid      (stream_valid[0]),
    .fwd_out_op         (stream_op[0]),
    .fwd_out_target     (stream_target[0]),
    .fwd_out_class      (stream_class[0]),
    .fwd_out_flit       (stream_flit[0]),
    .fwd_in_valid       (forward_valid[0]),
    .fwd_in_op          (forward_op[0]),
    .fwd_in_class       (forward_class[0]),
    .fwd_in_flit        (forward_flit[0]),
    .turn_in_valid      (turn_valid[0]),
    .turn_in_context    (turn_context[0]),
    .turn_in_word       (turn_word[0]),
    .turn_in_data       (turn_data[0]),
    .fwd_out_credit     (forward_credit_out[0]),
    .fwd_in_credit      (forward_credit_in[0]),
    .turn_credit_out    (turn_credit_out[0]),
    .turn_credit_in     (turn_credit_in[0]),
    .result_credit_out  (result_credit_out[0]),
    .result_credit_in   (result_credit_in[0]),
    .opd_req_valid      (request_valid[0]),
    .opd_req_context    (request_context[0]),
    .opd_req_word       (request_word[0]),
    .opd_data           (operand_data[0]),
    .pb_rd_req_valid    (pb_rd_req_valid[0]),
    .pb_rd_req_ready    (pb_rd_req_ready[0]),
    .pb_rd_req_address  (pb_rd_req_address),
    .pb_rd_data_valid   (pb_rd_data_valid[0]),
    .pb_rd_data         (pb_rd_data[0]),
    .trk_event_valid    (event_valid[0]),
    .trk_event_kind     (event_kind[0]),
    .trk_event_context  (event_context[0]),
    .trk_write_valid    (write_valid[0]),
    .trk_write_kind     (write_kind[0]),
    .trk_write_context  (write_context[0]),
    .trk_drop           (drop[0]),
    .trk_link_up        (link_up[0]),
    .trk_staged         (context_staged),
    .trk_release        (context_released),
    .trk_origin_valid   (origin_valid[0]),
    .trk_origin_context (origin_context[0]),
    .trk_origin_ready   (origin_ready[0]),
    .trk_abort_valid    (partition_abort_valid),
    .trk_abort_context  (partition_abort_context),
    .cfg_link_enable    (link_enable[0]),
    .cfg_add_phase      (add_phase[0]),
    .cfg_position       (position[0]),
    .cfg_origin         (origin[0]),
    .cfg_turn_target    (turn_target[0])
  );

  are_port u_port_e (
    .clk                (clk_core),
    .reset              (core_reset),
    .cfg_index          (2'(PORT_E)),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:8]),
    .scan_out           (scan_out[15:8]),
    .rx_flit            (lnk_e_rx_flit),
    .rx_valid           (lnk_e_rx_valid),
    .rx_credit          (lnk_e_rx_credit),
    .tx_flit            (lnk_e_tx_flit),
    .tx_valid           (lnk_e_tx_valid),
    .tx_credit          (lnk_e_tx_credit),
    .up_out             (lnk_e_up_out),
    .up_in              (lnk_e_up_in),
    .fwd_out_valid      (stream_valid[1]),
    .fwd_out_op         (stream_op[1]),
    .fwd_out_target     (stream_target[1]),
    .fwd_out_class      (stream_class[1]),
    .fwd_out_flit       (stream_flit[1]),
    .fwd_in_valid       (forward_valid[1]),
    .fwd_in_op          (forward_op[1]),
    .fwd_in_class       (forward_class[1]),
    .fwd_in_flit        (forward_flit[1]),
    .turn_in_valid      (turn_valid[1]),
    .turn_in_context    (turn_context[1]),
    .turn_in_word       (turn_word[1]),
    .turn_in_data       (turn_data[1]),
    .fwd_out_credit     (forward_credit_out[1]),
    .fwd_in_credit      (forward_credit_in[1]),
    .turn_credit_out    (turn_credit_out[1]),
    .turn_credit_in     (turn_credit_in[1]),
    .result_credit_out  (result_credit_out[1]),
    .result_credit_in   (result_credit_in[1]),
    .opd_req_valid      (request_valid[1]),
    .opd_req_context    (request_context[1]),
    .opd_req_word       (request_word[1]),
    .opd_data           (operand_data[1]),
    .pb_rd_req_valid    (pb_rd_req_valid[1]),
    .pb_rd_req_ready    (pb_rd_req_ready[1]),
    .pb_rd_req_address  (pb_rd_req_address),
    .pb_rd_data_valid   (pb_rd_data_valid[1]),
    .pb_rd_data         (pb_rd_data[1]),
    .trk_event_valid    (event_valid[1]),
    .trk_event_kind     (event_kind[1]),
    .trk_event_context  (event_context[1]),
    .trk_write_valid    (write_valid[1]),
    .trk_write_kind     (write_kind[1]),
    .trk_write_context  (write_context[1]),
    .trk_drop           (drop[1]),
    .trk_link_up        (link_up[1]),
    .trk_staged         (context_staged),
    .trk_release        (context_released),
    .trk_origin_valid   (origin_valid[1]),
    .trk_origin_context (origin_context[1]),
    .trk_origin_ready   (origin_ready[1]),
    .trk_abort_valid    (partition_abort_valid),
    .trk_abort_context  (partition_abort_context),
    .cfg_link_enable    (link_enable[1]),
    .cfg_add_phase      (add_phase[1]),
    .cfg_position       (position[1]),
    .cfg_origin         (origin[1]),
    .cfg_turn_target    (turn_target[1])
  );

  are_port u_port_s (
    .clk                (clk_core),
    .reset              (core_reset),
    .cfg_index          (2'(PORT_S)),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:16]),
    .scan_out           (scan_out[23:16]),
    .rx_flit            (lnk_s_rx_flit),
    .rx_valid           (lnk_s_rx_valid),
    .rx_credit          (lnk_s_rx_credit),
    .tx_flit            (lnk_s_tx_flit),
    .tx_valid           (lnk_s_tx_valid),
    .tx_credit          (lnk_s_tx_credit),
    .up_out             (lnk_s_up_out),
    .up_in              (lnk_s_up_in),
    .fwd_out_valid      (stream_valid[2]),
    .fwd_out_op         (stream_op[2]),
    .fwd_out_target     (stream_target[2]),
    .fwd_out_class      (stream_class[2]),
    .fwd_out_flit       (stream_flit[2]),
    .fwd_in_valid       (forward_valid[2]),
    .fwd_in_op          (forward_op[2]),
    .fwd_in_class       (forward_class[2]),
    .fwd_in_flit        (forward_flit[2]),
    .turn_in_valid      (turn_valid[2]),
    .turn_in_context    (turn_context[2]),
    .turn_in_word       (turn_word[2]),
    .turn_in_data       (turn_data[2]),
    .fwd_out_credit     (forward_credit_out[2]),
    .fwd_in_credit      (forward_credit_in[2]),
    .turn_credit_out    (turn_credit_out[2]),
    .turn_credit_in     (turn_credit_in[2]),
    .result_credit_out  (result_credit_out[2]),
    .result_credit_in   (result_credit_in[2]),
    .opd_req_valid      (request_valid[2]),
    .opd_req_context    (request_context[2]),
    .opd_req_word       (request_word[2]),
    .opd_data           (operand_data[2]),
    .pb_rd_req_valid    (pb_rd_req_valid[2]),
    .pb_rd_req_ready    (pb_rd_req_ready[2]),
    .pb_rd_req_address  (pb_rd_req_address),
    .pb_rd_data_valid   (pb_rd_data_valid[2]),
    .pb_rd_data         (pb_rd_data[2]),
    .trk_event_valid    (event_valid[2]),
    .trk_event_kind     (event_kind[2]),
    .trk_event_context  (event_context[2]),
    .trk_write_valid    (write_valid[2]),
    .trk_write_kind     (write_kind[2]),
    .trk_write_context  (write_context[2]),
    .trk_drop           (drop[2]),
    .trk_link_up        (link_up[2]),
    .trk_staged         (context_staged),
    .trk_release        (context_released),
    .trk_origin_valid   (origin_valid[2]),
    .trk_origin_context (origin_context[2]),
    .trk_origin_ready   (origin_ready[2]),
    .trk_abort_valid    (partition_abort_valid),
    .trk_abort_context  (partition_abort_context),
    .cfg_link_enable    (link_enable[2]),
    .cfg_add_phase      (add_phase[2]),
    .cfg_position       (position[2]),
    .cfg_origin         (origin[2]),
    .cfg_turn_target    (turn_target[2])
  );

  are_port u_port_w (
    .clk                (clk_core),
    .reset              (core_reset),
    .cfg_index          (2'(PORT_W)),
    .scan_en            (scan_en),
    .scan_in            (scan_in[31:24]),
    .scan_out           (scan_out[31:24]),
    .rx_flit            (lnk_w_rx_flit),
    .rx_valid           (lnk_w_rx_valid),
    .rx_credit          (lnk_w_rx_credit),
    .tx_flit            (lnk_w_tx_flit),
    .tx_valid           (lnk_w_tx_valid),
    .tx_credit          (lnk_w_tx_credit),
    .up_out             (lnk_w_up_out),
    .up_in              (lnk_w_up_in),
    .fwd_out_valid      (stream_valid[3]),
    .fwd_out_op         (stream_op[3]),
    .fwd_out_target     (stream_target[3]),
    .fwd_out_class      (stream_class[3]),
    .fwd_out_flit       (stream_flit[3]),
    .fwd_in_valid       (forward_valid[3]),
    .fwd_in_op          (forward_op[3]),
    .fwd_in_class       (forward_class[3]),
    .fwd_in_flit        (forward_flit[3]),
    .turn_in_valid      (turn_valid[3]),
    .turn_in_context    (turn_context[3]),
    .turn_in_word       (turn_word[3]),
    .turn_in_data       (turn_data[3]),
    .fwd_out_credit     (forward_credit_out[3]),
    .fwd_in_credit      (forward_credit_in[3]),
    .turn_credit_out    (turn_credit_out[3]),
    .turn_credit_in     (turn_credit_in[3]),
    .result_credit_out  (result_credit_out[3]),
    .result_credit_in   (result_credit_in[3]),
    .opd_req_valid      (request_valid[3]),
    .opd_req_context    (request_context[3]),
    .opd_req_word       (request_word[3]),
    .opd_data           (operand_data[3]),
    .pb_rd_req_valid    (pb_rd_req_valid[3]),
    .pb_rd_req_ready    (pb_rd_req_ready[3]),
    .pb_rd_req_address  (pb_rd_req_address),
    .pb_rd_data_valid   (pb_rd_data_valid[3]),
    .pb_rd_data         (pb_rd_data[3]),
    .trk_event_valid    (event_valid[3]),
    .trk_event_kind     (event_kind[3]),
    .trk_event_context  (event_context[3]),
    .trk_write_valid    (write_valid[3]),
    .trk_write_kind     (write_kind[3]),
    .trk_write_context  (write_context[3]),
    .trk_drop           (drop[3]),
    .trk_link_up        (link_up[3]),
    .trk_staged         (context_staged),
    .trk_release        (context_released),
    .trk_origin_valid   (origin_valid[3]),
    .trk_origin_context (origin_context[3]),
    .trk_origin_ready   (origin_ready[3]),
    .trk_abort_valid    (partition_abort_valid),
    .trk_abort_context  (partition_abort_context),
    .cfg_link_enable    (link_enable[3]),
    .cfg_add_phase      (add_phase[3]),
    .cfg_position       (position[3]),
    .cfg_origin         (origin[3]),
    .cfg_turn_target    (turn_target[3])
  );
  // ===========================================================================
  // Stream switch
  // ===========================================================================

  are_switch u_switch (
    .clk                (clk_core),
    .reset              (core_reset),
    .stream_valid       (stream_valid),
    .stream_op          (stream_op),
    .stream_target      (stream_target),
    .stream_class       (stream_class),
    .stream_flit        (stream_flit),
    .forward_valid      (forward_valid),
    .forward_op         (forward_op),
    .forward_class      (forward_class),
    .forward_flit       (forward_flit),
    .turn_valid         (turn_valid),
    .turn_context       (turn_context),
    .turn_word          (turn_word),
    .turn_data          (turn_data),
    .forward_credit_out (forward_credit_out),
    .forward_credit_in  (forward_credit_in),
    .turn_credit_out    (turn_credit_out),
    .turn_credit_in     (turn_credit_in),
    .result_credit_out  (result_credit_out),
    .result_credit_in   (result_credit_in)
  );

  // ===========================================================================
  // Staging and crossbar
  // ===========================================================================

  logic                          beat_valid;
  logic [CONTEXT_BITS-1:0]       beat_context;
  logic [4:0]                    beat_pair;
  logic [2:0]                    beat_bank_low;
  logic [2:0]                    beat_bank_high;
  logic [7:0]                    beat_row_low;
  logic [7:0]                    beat_row_high;
  logic [2*DATA_BITS-1:0]        beat_data;
  logic                          beat_open;
  logic                          beat_take;
  logic                          beat_accept;
  logic                          beat_drop;
  logic [2:0]                    beat_discard;
  logic [CONTEXT_BITS-1:0]       arrival_context;
  logic                          arrival_open;
  logic                          abort_valid;
  logic [CONTEXT_BITS-1:0]       abort_context;
  logic [1:0][CONTEXT_BITS-1:0]  gate_context;
  logic [1:0]                    gate_pending;
  logic [1:0][2:0]               read_bank;
  logic [1:0][3:0]               read_port;
  logic [1:0][2:0][DATA_BITS-1:0] bank_data;

  are_staging u_staging (
    .clk             (clk_core),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_context (request_context),
    .request_word    (request_word),
    .upper_pairs     (upper_pairs),
    .read_bank       (read_bank),
    .read_port       (read_port),
    .bank_data       (bank_data),
    .beat_valid      (beat_valid),
    .beat_context    (beat_context),
    .beat_pair       (beat_pair),
    .beat_bank_low   (beat_bank_low),
    .beat_bank_high  (beat_bank_high),
    .beat_row_low    (beat_row_low),
    .beat_row_high   (beat_row_high),
    .beat_data       (beat_data),
    .beat_open       (beat_open),
    .beat_take       (beat_take),
    .beat_accept     (beat_accept),
    .beat_drop       (beat_drop),
    .beat_discard    (beat_discard),
    .abort_valid     (abort_valid),
    .abort_context   (abort_context),
    .query_context   (gate_context),
    .query_pending   (gate_pending)
  );

  are_xbar u_xbar (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .read_bank    (read_bank),
    .read_port    (read_port),
    .bank_data    (bank_data),
    .operand_data (operand_data)
  );

  // ===========================================================================
  // Tile-memory ports
  // ===========================================================================

  logic                          command_valid;
  logic [1:0]                    command_op;
  logic [CONTEXT_BITS-1:0]       command_context;
  logic [CONTEXT_BITS-1:0]       query_context;
  logic [2:0]                    query_state;
  logic                          query_failed;
  logic                          read_out_valid;
  logic [CONTEXT_BITS-1:0]       read_out_context;
  logic [1:0][1:0]               result_port;
  logic [3:0][15:0]              drop_count;
  logic [15:0]                   command_errors;
  logic [15:0]                   ingest_errors;

  are_tm_in u_tm_in (
    .clk               (clk_core),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .tm_in_valid       (tm_in_valid),
    .tm_in_ready       (tm_in_ready),
    .tm_in_context     (tm_in_context),
    .tm_in_beat        (tm_in_beat),
    .tm_in_data        (tm_in_data),
    .upper_pairs       (upper_pairs),
    .tm_in_cmd_valid   (tm_in_cmd_valid),
    .tm_in_cmd_ready   (tm_in_cmd_ready),
    .tm_in_cmd_op      (tm_in_cmd_op),
    .tm_in_cmd_context (tm_in_cmd_context),
    .beat_valid        (beat_valid),
    .beat_context      (beat_context),
    .beat_pair         (beat_pair),
    .beat_bank_low     (beat_bank_low),
    .beat_bank_high    (beat_bank_high),
    .beat_row_low      (beat_row_low),
    .beat_row_high     (beat_row_high),
    .beat_data         (beat_data),
    .beat_open         (beat_open),
    .beat_take         (beat_take),
    .arrival_context   (arrival_context),
    .arrival_open      (arrival_open),
    .abort_valid       (abort_valid),
    .abort_context     (abort_context),
    .command_valid     (command_valid),
    .command_op        (command_op),
    .command_context   (command_context)
  );

  are_tm_out u_tm_out (
    .clk                (clk_core),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .tm_out_req_valid   (tm_out_req_valid),
    .tm_out_req_ready   (tm_out_req_ready),
    .tm_out_req_op      (tm_out_req_op),
    .tm_out_req_context (tm_out_req_context),
    .tm_out_valid       (tm_out_valid),
    .tm_out_ready       (tm_out_ready),
    .tm_out_data        (tm_out_data),
    .query_context      (query_context),
    .query_state        (query_state),
    .query_failed       (query_failed),
    .read_out_valid     (read_out_valid),
    .read_out_context   (read_out_context),
    .result_port        (result_port),
    .drop_count         (drop_count),
    .command_errors     (command_errors),
    .ingest_errors      (ingest_errors),
    .pb_rd_req_valid    (pb_rd_req_valid),
    .pb_rd_req_ready    (pb_rd_req_ready),
    .pb_rd_req_address  (pb_rd_req_address),
    .pb_rd_data_valid   (pb_rd_data_valid),
    .pb_rd_data         (pb_rd_data)
  );

  // ===========================================================================
  // Tracker
  // ===========================================================================

  logic idle;

  are_tracker u_tracker (
    .clk              (clk_core),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .event_valid      (event_valid),
    .event_kind       (event_kind),
    .event_context    (event_context),
    .write_valid      (write_valid),
    .write_kind       (write_kind),
    .write_context    (write_context),
    .drop             (drop),
    .link_up          (link_up),
    .staged           (context_staged),
    .released         (context_released),
    .origin_valid     (origin_valid),
    .origin_context   (origin_context),
    .origin_ready     (origin_ready),
    .gate_context     (gate_context),
    .gate_pending     (gate_pending),
    .command_valid    (command_valid),
    .command_op       (command_op),
    .command_context  (command_context),
    .abort_valid      (abort_valid),
    .abort_context    (abort_context),
    .arrival_context  (arrival_context),
    .arrival_open     (arrival_open),
    .ingest_context   (beat_context),
    .beat_accept      (beat_accept),
    .beat_drop        (beat_drop),
    .beat_discard     (beat_discard),
    .query_context    (query_context),
    .query_state      (query_state),
    .query_failed     (query_failed),
    .read_out_valid   (read_out_valid),
    .read_out_context (read_out_context),
    .result_port      (result_port),
    .drop_count       (drop_count),
    .command_errors   (command_errors),
    .ingest_errors    (ingest_errors),
    .add_phase        (add_phase),
    .turn_target      (turn_target),
    .pass_count       (pass_count),
    .idle             (idle),
    .group_busy       (group_busy)
  );

  // ABORT strobe to the partitions
  assign partition_abort_valid   = abort_valid;
  assign partition_abort_context = abort_context;

  // ===========================================================================
  // Configuration ring and core-side copy
  // ===========================================================================

  logic [3:0][13:0] lane_control;
  logic [3:0][9:0]  lane_pass;
  logic             load_request;
  logic             load_acknowledge;

  are_ring u_ring (
    .clk              (clk_ring),
    .reset            (ring_reset),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .lane_control     (lane_control),
    .lane_pass        (lane_pass),
    .load_request     (load_request),
    .load_acknowledge (load_acknowledge)
  );

  are_config u_config (
    .clk              (clk_core),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .ring_reset       (ring_reset),
    .lane_control     (lane_control),
    .lane_pass        (lane_pass),
    .load_request     (load_request),
    .load_acknowledge (load_acknowledge),
    .idle             (idle),
    .group_busy       (group_busy),
    .link_enable      (link_enable),
    .add_phase        (add_phase),
    .position         (position),
    .origin           (origin),
    .turn_target      (turn_target),
    .pass_count       (pass_count),
    .upper_pairs      (upper_pairs)
  );

endmodule
