// ============================================================================
// wcb_top.sv
// Store-merge buffer top with spine, banks and sensor
// ============================================================================

module wcb_top
  import wcb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out,

  input  logic         l2_req_valid,
  output logic         l2_req_ready,
  input  logic [7:0]   l2_req_type,
  input  logic [7:0]   l2_req_id,
  input  logic [39:0]  l2_req_addr,
  input  logic [63:0]  l2_req_mask,
  input  logic [511:0] l2_req_data,

  output logic         l2_rsp_valid,
  output logic [7:0]   l2_rsp_id,
  output logic [1:0]   l2_rsp_status,
  output logic [511:0] l2_rsp_data,

  output logic         mc_req_valid,
  input  logic         mc_req_ready,
  output logic [3:0]   mc_req_type,
  output logic [9:0]   mc_req_id,
  output logic [39:0]  mc_req_addr,
  output logic [63:0]  mc_req_mask,
  output logic [511:0] mc_req_data,

  input  logic         mc_rsp_valid,
  input  logic [9:0]   mc_rsp_id,
  input  logic [1:0]   mc_rsp_status,
  input  logic [511:0] mc_rsp_data,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata
);

  // ==========================================================================
  // Bank buses, indexed by bank
  // ==========================================================================

  logic         rq_valid      [BANKS];
  logic         rq_hop        [BANKS];
  logic [2:0]   rq_op         [BANKS];
  logic [31:0]  rq_line       [BANKS];
  logic [5:0]   rq_token      [BANKS];
  logic [511:0] rq_data       [BANKS];
  logic [127:0] rq_mask       [BANKS];
  logic [1:0]   rq_up_credit  [BANKS];

  logic         up_valid      [BANKS];
  logic         up_hop        [BANKS];
  logic [1:0]   up_op         [BANKS];
  logic [31:0]  up_line       [BANKS];
  logic [5:0]   up_token      [BANKS];
  logic [511:0] up_data       [BANKS];
  logic [1:0]   up_req_credit [BANKS];
  logic         up_error      [BANKS];

  logic         core_rst_n;
  logic         core_sync_n;
  logic         reg_side_rst_n;
  logic         reg_side_core_alive;

  logic         port_valid;
  logic [7:0]   port_type;
  logic [7:0]   port_id;
  logic [39:0]  port_addr;
  logic [63:0]  port_mask;
  logic [511:0] port_data;
  logic [3:0]   port_token;
  logic [5:0]   format_type   [WORDS];
  logic [5:0]   format_offset [WORDS];
  logic         port_advance;
  logic [3:0]   entry_busy_next;

  logic         format_reserved;
  logic [511:0] line_data;
  logic [127:0] line_mask;

  logic         station_valid     [2];
  logic         station_hop       [2];
  logic [2:0]   station_op        [2];
  logic [31:0]  station_line      [2];
  logic [5:0]   station_token     [2];
  logic [511:0] station_data      [2];
  logic [127:0] station_mask      [2];
  logic [1:0]   station_up_credit [2];

  logic [1:0]   req_credit_return [2];
  logic [1:0]   up_credit_return  [2];

  logic         side_valid [2];
  logic         side_hop   [2];
  logic [1:0]   side_op    [2];
  logic [31:0]  side_line  [2];
  logic [5:0]   side_token [2];
  logic [511:0] side_data  [2];
  logic         side_error [2];

  logic [TOKENS-1:0] request_select [WORDS+2];
  logic [3:0]   request_type;
  logic [39:0]  request_addr;
  logic [63:0]  request_mask;
  logic [511:0] request_data;
  logic [3:0]   flush_check_token [2];
  logic         flush_check       [2];
  logic [3:0]   response_token;
  logic [7:0]   response_id;
  logic [3:0]   flush_response_token;
  logic [7:0]   flush_response_id;

  logic [TOKENS-1:0] flush_release;
  logic         fill_record       [2];
  logic [2:0]   fill_record_index [2];
  logic [31:0]  fill_record_line  [2];
  logic         fill_valid;
  logic [1:0]   fill_bank;
  logic [1:0]   fill_entry;
  logic         fill_poison;
  logic [31:0]  fill_line;
  logic [511:0] fill_data;
  logic         token_release;
  logic [3:0]   token_release_index;

  logic         access;
  logic         access_write;
  logic [9:0]   access_addr;
  logic [31:0]  access_wdata;
  logic [31:0]  access_rdata;

  logic         store_accepted;
  logic         bad_request;
  logic         line_write_sent;
  logic         poison_sent;
  logic         inject_taken;
  logic         arm_single;
  logic         arm_double;
  logic         sensor_enable;
  logic [11:0]  temperature_code;
  logic         temperature_valid;

  logic         sensor_clk;
  logic         sensor_start;
  logic [11:0]  sensor_code;
  logic         sensor_done;

  // ==========================================================================
  // Resets
  // ==========================================================================

  wcb_reset u_reset (
    .clk                 (clk),
    .reg_clk             (reg_clk),
    .rst_n               (rst_n),
    .reg_rst_n           (reg_rst_n),
    .test_mode           (test_mode),
    .core_rst_n          (core_rst_n),
    .core_sync_n         (core_sync_n),
    .reg_side_rst_n      (reg_side_rst_n),
    .reg_side_core_alive (reg_side_core_alive)
  );

  // ==========================================================================
  // L2 request path
  // ==========================================================================

  wcb_l2_port u_l2_port (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .ready_gate_n        (core_sync_n),
    .l2_req_valid        (l2_req_valid),
    .l2_req_ready        (l2_req_ready),
    .l2_req_type         (l2_req_type),
    .l2_req_id           (l2_req_id),
    .l2_req_addr         (l2_req_addr),
    .l2_req_mask         (l2_req_mask),
    .l2_req_data         (l2_req_data),
    .port_valid          (port_valid),
    .port_type           (port_type),
    .port_id             (port_id),
    .port_addr           (port_addr),
    .port_mask           (port_mask),
    .port_data           (port_data),
    .port_token          (port_token),
    .format_type         (format_type),
    .format_offset       (format_offset),
    .port_advance        (port_advance),
    .entry_busy_next     (entry_busy_next),
    .token_release       (token_release),
    .token_release_index (token_release_index)
  );

  wcb_format u_format (
    .format_type     (format_type),
    .format_offset   (format_offset),
    .port_mask       (port_mask),
    .port_data       (port_data),
    .format_reserved (format_reserved),
    .line_data       (line_data),
    .line_mask       (line_mask)
  );

  wcb_steer u_steer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port_valid        (port_valid),
    .port_type         (port_type[1:0]),
    .port_addr         (port_addr),
    .port_token        (port_token),
    .format_reserved   (format_reserved),
    .line_data         (line_data),
    .line_mask         (line_mask),
    .port_advance      (port_advance),
    .entry_busy_next   (entry_busy_next),
    .fill_valid        (fill_valid),
    .fill_bank         (fill_bank),
    .fill_entry        (fill_entry),
    .fill_poison       (fill_poison),
    .fill_line         (fill_line),
    .fill_data         (fill_data),
    .req_credit_return (req_credit_return),
    .up_credit_return  (up_credit_return),
    .arm_single        (arm_single),
    .arm_double        (arm_double),
    .inject_taken      (inject_taken),
    .store_accepted    (store_accepted),
    .bad_request       (bad_request),
    .station_valid     (station_valid),
    .station_hop       (station_hop),
    .station_op        (station_op),
    .station_line      (station_line),
    .station_token     (station_token),
    .station_data      (station_data),
    .station_mask      (station_mask),
    .station_up_credit (station_up_credit)
  );

  // West station feeds u_bank1, east station feeds u_bank2
  assign rq_valid[1]     = station_valid[0];
  assign rq_hop[1]       = station_hop[0];
  assign rq_op[1]        = station_op[0];
  assign rq_line[1]      = station_line[0];
  assign rq_token[1]     = station_token[0];
  assign rq_data[1]      = station_data[0];
  assign rq_mask[1]      = station_mask[0];
  assign rq_up_credit[1] = station_up_credit[0];

  assign rq_valid[2]     = station_valid[1];
  assign rq_hop[2]       = station_hop[1];
  assign rq_op[2]        = station_op[1];
  assign rq_line[2]      = station_line[1];
  assign rq_token[2]     = station_token[1];
  assign rq_data[2]      = station_data[1];
  assign rq_mask[2]      = station_mask[1];
  assign rq_up_credit[2] = station_up_credit[1];

  // ==========================================================================
  // Hold buffer
  // ==========================================================================

  wcb_hold_buffer u_hold_buffer (
    .clk                  (clk),
    .write_valid          (port_advance & (port_type[1:0] != L2_OP_STORE)),
    .write_token          (port_token),
    .write_type           (port_type),
    .write_id             (port_id),
    .write_addr           (port_addr),
    .write_mask           (port_mask),
    .write_data           (port_data),
    .request_select       (request_select),
    .request_type         (request_type),
    .request_addr         (request_addr),
    .request_mask         (request_mask),
    .request_data         (request_data),
    .flush_check_token    (flush_check_token),
    .flush_check          (flush_check),
    .response_token       (response_token),
    .response_id          (response_id),
    .flush_response_token (flush_response_token),
    .flush_response_id    (flush_response_id)
  );

  // ==========================================================================
  // Controller request path
  // ==========================================================================

  // Side 0 is the west up bus from u_bank1, side 1 the east one from u_bank2
  assign side_valid[0]        = up_valid[1];
  assign side_hop[0]          = up_hop[1];
  assign side_op[0]           = up_op[1];
  assign side_line[0]         = up_line[1];
  assign side_token[0]        = up_token[1];
  assign side_data[0]         = up_data[1];
  assign side_error[0]        = up_error[1];
  assign req_credit_return[0] = up_req_credit[1];

  assign side_valid[1]        = up_valid[2];
  assign side_hop[1]          = up_hop[2];
  assign side_op[1]           = up_op[2];
  assign side_line[1]         = up_line[2];
  assign side_token[1]        = up_token[2];
  assign side_data[1]         = up_data[2];
  assign side_error[1]        = up_error[2];
  assign req_credit_return[1] = up_req_credit[2];

  wcb_mc_arbiter u_mc_arbiter (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .up_valid          (side_valid),
    .up_hop            (side_hop),
    .up_op             (side_op),
    .up_line           (side_line),
    .up_token          (side_token),
    .up_data           (side_data),
    .up_error          (side_error),
    .up_credit_return  (up_credit_return),
    .request_select    (request_select),
    .request_type      (request_type),
    .request_addr      (request_addr),
    .request_mask      (request_mask),
    .request_data      (request_data),
    .flush_check_token (flush_check_token),
    .flush_check       (flush_check),
    .flush_release     (flush_release),
    .fill_record       (fill_record),
    .fill_record_index (fill_record_index),
    .fill_record_line  (fill_record_line),
    .line_write_sent   (line_write_sent),
    .poison_sent       (poison_sent),
    .mc_req_valid      (mc_req_valid),
    .mc_req_ready      (mc_req_ready),
    .mc_req_type       (mc_req_type),
    .mc_req_id         (mc_req_id),
    .mc_req_addr       (mc_req_addr),
    .mc_req_mask       (mc_req_mask),
    .mc_req_data       (mc_req_data)
  );

  // ==========================================================================
  // Controller response path
  // ==========================================================================

  wcb_mc_response u_mc_response (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .mc_rsp_valid         (mc_rsp_valid),
    .mc_rsp_id            (mc_rsp_id),
    .mc_rsp_status        (mc_rsp_status),
    .mc_rsp_data          (mc_rsp_data),
    .fill_record          (fill_record),
    .fill_record_index    (fill_record_index),
    .fill_record_line     (fill_record_line),
    .flush_release        (flush_release),
    .response_token       (response_token),
    .response_id          (response_id),
    .flush_response_token (flush_response_token),
    .flush_response_id    (flush_response_id),
    .fill_valid           (fill_valid),
    .fill_bank            (fill_bank),
    .fill_entry           (fill_entry),
    .fill_poison          (fill_poison),
    .fill_line            (fill_line),
    .fill_data            (fill_data),
    .token_release        (token_release),
    .token_release_index  (token_release_index),
    .l2_rsp_valid         (l2_rsp_valid),
    .l2_rsp_id            (l2_rsp_id),
    .l2_rsp_status        (l2_rsp_status),
    .l2_rsp_data          (l2_rsp_data)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  wcb_reg_port u_reg_port (
    .reg_clk             (reg_clk),
    .reg_side_rst_n      (reg_side_rst_n),
    .reg_side_core_alive (reg_side_core_alive),
    .reg_req             (reg_req),
    .reg_ack             (reg_ack),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .access              (access),
    .access_write        (access_write),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .access_rdata        (access_rdata)
  );

  wcb_regs u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .access            (access),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_rdata      (access_rdata),
    .store_accepted    (store_accepted),
    .bad_request       (bad_request),
    .line_write_sent   (line_write_sent),
    .poison_sent       (poison_sent),
    .inject_taken      (inject_taken),
    .temperature_code  (temperature_code),
    .temperature_valid (temperature_valid),
    .sensor_enable     (sensor_enable),
    .arm_single        (arm_single),
    .arm_double        (arm_double)
  );

  // ==========================================================================
  // Thermal sensor
  // ==========================================================================

  wcb_sensor_if u_sensor_if (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .sensor_enable     (sensor_enable),
    .sensor_clk        (sensor_clk),
    .sensor_start      (sensor_start),
    .sensor_code       (sensor_code),
    .sensor_done       (sensor_done),
    .temperature_code  (temperature_code),
    .temperature_valid (temperature_valid)
  );

  thermal_sensor u_tsense (
    .CLK   (sensor_clk),
    .START (sensor_start),
    .CODE  (sensor_code),
    .DONE  (sensor_done)
  );

  // The flow stitches the spine's eight chains after placement.
  assign scan_out[39:32] = '0;

  // ==========================================================================
  // West banks
  // ==========================================================================

  // An outer bank has no far bank, so its hop and far credit inputs are tied
  // here rather than wired to the inner bank's constant outputs.
  wcb_bank u_bank0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0]),
    .rq_in_valid       (rq_valid[0]),
    .rq_in_hop         (1'b0),
    .rq_in_op          (rq_op[0]),
    .rq_in_line        (rq_line[0]),
    .rq_in_token       (rq_token[0]),
    .rq_in_data        (rq_data[0]),
    .rq_in_mask        (rq_mask[0]),
    .rq_in_up_credit   ({1'b0, rq_up_credit[0][0]}),
    .rq_out_valid      (),
    .rq_out_hop        (),
    .rq_out_op         (),
    .rq_out_line       (),
    .rq_out_token      (),
    .rq_out_data       (),
    .rq_out_mask       (),
    .rq_out_up_credit  (),
    .up_out_valid      (up_valid[0]),
    .up_out_hop        (up_hop[0]),
    .up_out_op         (up_op[0]),
    .up_out_line       (up_line[0]),
    .up_out_token      (up_token[0]),
    .up_out_data       (up_data[0]),
    .up_out_req_credit (up_req_credit[0]),
    .up_out_error      (up_error[0]),
    .up_in_valid       ('0),
    .up_in_hop         ('0),
    .up_in_op          ('0),
    .up_in_line        ('0),
    .up_in_token       ('0),
    .up_in_data        ('0),
    .up_in_req_credit  ('0),
    .up_in_error       ('0)
  );

  wcb_bank u_bank1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:8]),
    .scan_out          (scan_out[15:8]),
    .rq_in_valid       (rq_valid[1]),
    .rq_in_hop         (rq_hop[1]),
    .rq_in_op          (rq_op[1]),
    .rq_in_line        (rq_line[1]),
    .rq_in_token       (rq_token[1]),
    .rq_in_data        (rq_data[1]),
    .rq_in_mask        (rq_mask[1]),
    .rq_in_up_credit   (rq_up_credit[1]),
    .rq_out_valid      (rq_valid[0]),
    .rq_out_hop        (),
    .rq_out_op         (rq_op[0]),
    .rq_out_line       (rq_line[0]),
    .rq_out_token      (rq_token[0]),
    .rq_out_data       (rq_data[0]),
    .rq_out_mask       (rq_mask[0]),
    .rq_out_up_credit  (rq_up_credit[0]),
    .up_out_valid      (up_valid[1]),
    .up_out_hop        (up_hop[1]),
    .up_out_op         (up_op[1]),
    .up_out_line       (up_line[1]),
    .up_out_token      (up_token[1]),
    .up_out_data       (up_data[1]),
    .up_out_req_credit (up_req_credit[1]),
    .up_out_error      (up_error[1]),
    .up_in_valid       (up_valid[0]),
    .up_in_hop         (up_hop[0]),
    .up_in_op          (up_op[0]),
    .up_in_line        (up_line[0]),
    .up_in_token       (up_token[0]),
    .up_in_data        (up_data[0]),
    .up_in_req_credit  (up_req_credit[0]),
    .up_in_error       (up_error[0])
  );

  // ==========================================================================
  // East banks
  // ==========================================================================

  wcb_bank u_bank2 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[23:16]),
    .scan_out          (scan_out[23:16]),
    .rq_in_valid       (rq_valid[2]),
    .rq_in_hop         (rq_hop[2]),
    .rq_in_op          (rq_op[2]),
    .rq_in_line        (rq_line[2]),
    .rq_in_token       (rq_token[2]),
    .rq_in_data        (rq_data[2]),
    .rq_in_mask        (rq_mask[2]),
    .rq_in_up_credit   (rq_up_credit[2]),
    .rq_out_valid      (rq_valid[3]),
    .rq_out_hop        (),
    .rq_out_op         (rq_op[3]),
    .rq_out_line       (rq_line[3]),
    .rq_out_token      (rq_token[3]),
    .rq_out_data       (rq_data[3]),
    .rq_out_mask       (rq_mask[3]),
    .rq_out_up_credit  (rq_up_credit[3]),
    .up_out_valid      (up_valid[2]),
    .up_out_hop        (up_hop[2]),
    .up_out_op         (up_op[2]),
    .up_out_line       (up_line[2]),
    .up_out_token      (up_token[2]),
    .up_out_data       (up_data[2]),
    .up_out_req_credit (up_req_credit[2]),
    .up_out_error      (up_error[2]),
    .up_in_valid       (up_valid[3]),
    .up_in_hop         (up_hop[3]),
    .up_in_op          (up_op[3]),
    .up_in_line        (up_line[3]),
    .up_in_token       (up_token[3]),
    .up_in_data        (up_data[3]),
    .up_in_req_credit  (up_req_credit[3]),
    .up_in_error       (up_error[3])
  );

  wcb_bank u_bank3 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[31:24]),
    .scan_out          (scan_out[31:24]),
    .rq_in_valid       (rq_valid[3]),
    .rq_in_hop         (1'b0),
    .rq_in_op          (rq_op[3]),
    .rq_in_line        (rq_line[3]),
    .rq_in_token       (rq_token[3]),
    .rq_in_data        (rq_data[3]),
    .rq_in_mask        (rq_mask[3]),
    .rq_in_up_credit   ({1'b0, rq_up_credit[3][0]}),
    .rq_out_valid      (),
    .rq_out_hop        (),
    .rq_out_op         (),
    .rq_out_line       (),
    .rq_out_token      (),
    .rq_out_data       (),
    .rq_out_mask       (),
    .rq_out_up_credit  (),
    .up_out_valid      (up_valid[3]),
    .up_out_hop        (up_hop[3]),
    .up_out_op         (up_op[3]),
    .up_out_line       (up_line[3]),
    .up_out_token      (up_token[3]),
    .up_out_data       (up_data[3]),
    .up_out_req_credit (up_req_credit[3]),
    .up_out_error      (up_error[3]),
    .up_in_valid       ('0),
    .up_in_hop         ('0),
    .up_in_op          ('0),
    .up_in_line        ('0),
    .up_in_token       ('0),
    .up_in_data        ('0),
    .up_in_req_credit  ('0),
    .up_in_error       ('0)
  );

endmodule
