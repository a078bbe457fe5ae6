// Haskovo-SMEM top: port units, scheduler, response crossbar, registers and BIST
module smem
  import smem_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,

  input  logic        cpu0_req_valid,
  output logic        cpu0_req_ready,
  input  logic        cpu0_req_write,
  input  logic [10:0] cpu0_req_addr,
  input  logic [63:0] cpu0_req_wdata,
  input  logic [3:0]  cpu0_req_id,
  output logic        cpu0_rsp_valid,
  output logic [3:0]  cpu0_rsp_id,
  output logic [63:0] cpu0_rsp_rdata,

  input  logic        cpu1_req_valid,
  output logic        cpu1_req_ready,
  input  logic        cpu1_req_write,
  input  logic [10:0] cpu1_req_addr,
  input  logic [63:0] cpu1_req_wdata,
  input  logic [3:0]  cpu1_req_id,
  output logic        cpu1_rsp_valid,
  output logic [3:0]  cpu1_rsp_id,
  output logic [63:0] cpu1_rsp_rdata,

  input  logic        dma_req_valid,
  output logic        dma_req_ready,
  input  logic        dma_req_write,
  input  logic [10:0] dma_req_addr,
  input  logic [63:0] dma_req_wdata,
  input  logic [3:0]  dma_req_id,
  output logic        dma_rsp_valid,
  output logic [3:0]  dma_rsp_id,
  output logic [63:0] dma_rsp_rdata,

  input  logic        net_req_valid,
  output logic        net_req_ready,
  input  logic        net_req_write,
  input  logic [10:0] net_req_addr,
  input  logic [63:0] net_req_wdata,
  input  logic [3:0]  net_req_id,
  output logic        net_rsp_valid,
  output logic [3:0]  net_rsp_id,
  output logic [63:0] net_rsp_rdata,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata
);

  // Resets
  logic bank_rst_n;
  logic core_rst_n;
  logic reg_rst_n;

  smem_reset u_reset (
    .clk        (clk),
    .clk_reg    (clk_reg),
    .rst_n      (rst_n),
    .rst_reg_n  (rst_reg_n),
    .test_mode  (test_mode),
    .bank_rst_n (bank_rst_n),
    .core_rst_n (core_rst_n),
    .reg_rst_n  (reg_rst_n)
  );

  // Requester pins in port order
  logic [PORTS-1:0]                req_valid;
  logic [PORTS-1:0]                req_ready;
  logic [PORTS-1:0]                req_write;
  logic [PORTS-1:0][ADDR_BITS-1:0] req_addr;
  logic [PORTS-1:0][DATA_BITS-1:0] req_wdata;
  logic [PORTS-1:0][ID_BITS-1:0]   req_id;
  logic [PORTS-1:0]                rsp_valid;
  logic [PORTS-1:0][ID_BITS-1:0]   rsp_id;
  logic [PORTS-1:0][DATA_BITS-1:0] rsp_rdata;

  assign req_valid = {net_req_valid, dma_req_valid, cpu1_req_valid, cpu0_req_valid};
  assign req_write = {net_req_write, dma_req_write, cpu1_req_write, cpu0_req_write};
  assign req_addr  = {net_req_addr, dma_req_addr, cpu1_req_addr, cpu0_req_addr};
  assign req_wdata = {net_req_wdata, dma_req_wdata, cpu1_req_wdata, cpu0_req_wdata};
  assign req_id    = {net_req_id, dma_req_id, cpu1_req_id, cpu0_req_id};

  assign {net_req_ready, dma_req_ready, cpu1_req_ready, cpu0_req_ready} = req_ready;
  assign {net_rsp_valid, dma_rsp_valid, cpu1_rsp_valid, cpu0_rsp_valid} = rsp_valid;
  assign {net_rsp_id, dma_rsp_id, cpu1_rsp_id, cpu0_rsp_id}             = rsp_id;
  assign {net_rsp_rdata, dma_rsp_rdata, cpu1_rsp_rdata, cpu0_rsp_rdata} = rsp_rdata;

  // Port units
  logic [PORTS-1:0]                head_valid;
  logic [PORTS-1:0]                head_write;
  logic [PORTS-1:0][ADDR_BITS-1:0] head_addr;
  logic [PORTS-1:0][DATA_BITS-1:0] head_wdata;
  logic [PORTS-1:0][ID_BITS-1:0]   head_id;
  logic [PORTS-1:0]                head_pop;
  logic [PORTS-1:0]                sel_valid;
  logic [PORTS-1:0][ID_BITS-1:0]   sel_id;
  logic [PORTS-1:0][DATA_BITS-1:0] sel_rdata;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    smem_port u_port (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .req_valid  (req_valid[p]),
      .req_ready  (req_ready[p]),
      .req_write  (req_write[p]),
      .req_addr   (req_addr[p]),
      .req_wdata  (req_wdata[p]),
      .req_id     (req_id[p]),
      .rsp_valid  (rsp_valid[p]),
      .rsp_id     (rsp_id[p]),
      .rsp_rdata  (rsp_rdata[p]),
      .head_valid (head_valid[p]),
      .head_write (head_write[p]),
      .head_addr  (head_addr[p]),
      .head_wdata (head_wdata[p]),
      .head_id    (head_id[p]),
      .head_pop   (head_pop[p]),
      .sel_valid  (sel_valid[p]),
      .sel_id     (sel_id[p]),
      .sel_rdata  (sel_rdata[p])
    );
  end

  // Scheduler
  logic [BANKS-1:0][PORTS-1:0]     lane_valid;
  logic [BANKS-1:0][PORTS-1:0]     lane_issue;
  logic [PORTS-1:0]                lane_write;
  logic [PORTS-1:0][ROW_BITS-1:0]  lane_row;
  logic [PORTS-1:0][DATA_BITS-1:0] lane_wdata;
  logic [PORTS-1:0][ID_BITS-1:0]   lane_id;
  logic [BANKS-1:0]                bist_own;
  logic [BANKS-1:0]                test_req;
  logic [BANKS-1:0]                test_gnt;
  logic [PORTS-1:0]                tag_valid;
  logic [PORTS-1:0][1:0]           tag_bank;
  logic [PORTS-1:0]                tag_lane;

  smem_sched u_sched (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .head_valid (head_valid),
    .head_write (head_write),
    .head_addr  (head_addr),
    .head_wdata (head_wdata),
    .head_id    (head_id),
    .head_pop   (head_pop),
    .lane_valid (lane_valid),
    .lane_issue (lane_issue),
    .lane_write (lane_write),
    .lane_row   (lane_row),
    .lane_wdata (lane_wdata),
    .lane_id    (lane_id),
    .bist_own   (bist_own),
    .test_req   (test_req),
    .test_gnt   (test_gnt),
    .tag_valid  (tag_valid),
    .tag_bank   (tag_bank),
    .tag_lane   (tag_lane)
  );

  // Banks
  logic [BANKS-1:0]                rw_valid;
  logic [BANKS-1:0][ID_BITS-1:0]   rw_id;
  logic [BANKS-1:0][DATA_BITS-1:0] rw_rdata;
  logic [BANKS-1:0]                r_valid;
  logic [BANKS-1:0][ID_BITS-1:0]   r_id;
  logic [BANKS-1:0][DATA_BITS-1:0] r_rdata;
  logic [BANKS-1:0][FAIL_BITS-1:0] fail_rec;
  logic [TBUS_BITS-1:0]            tbus;

  smem_bank u_bank0 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:0]),
    .req_valid    (lane_valid[0]),
    .req_write    (lane_write),
    .req_row      (lane_row),
    .req_wdata    (lane_wdata),
    .req_id       (lane_id),
    .req_issue    (lane_issue[0]),
    .bist_own     (bist_own[0]),
    .tbus         (tbus),
    .rsp_rw_valid (rw_valid[0]),
    .rsp_rw_id    (rw_id[0]),
    .rsp_rw_rdata (rw_rdata[0]),
    .rsp_r_valid  (r_valid[0]),
    .rsp_r_id     (r_id[0]),
    .rsp_r_rdata  (r_rdata[0]),
    .fail_rec     (fail_rec[0]),
    .scan_out     (scan_out[3:0])
  );

  smem_bank u_bank1 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:4]),
    .req_valid    (lane_valid[1]),
    .req_write    (lane_write),
    .req_row      (lane_row),
    .req_wdata    (lane_wdata),
    .req_id       (lane_id),
    .req_issue    (lane_issue[1]),
    .bist_own     (bist_own[1]),
    .tbus         (tbus),
    .rsp_rw_valid (rw_valid[1]),
    .rsp_rw_id    (rw_id[1]),
    .rsp_rw_rdata (rw_rdata[1]),
    .rsp_r_valid  (r_valid[1]),
    .rsp_r_id     (r_id[1]),
    .rsp_r_rdata  (r_rdata[1]),
    .fail_rec     (fail_rec[1]),
    .scan_out     (scan_out[7:4])
  );

  smem_bank u_bank2 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:8]),
    .req_valid    (lane_valid[2]),
    .req_write    (lane_write),
    .req_row      (lane_row),
    .req_wdata    (lane_wdata),
    .req_id       (lane_id),
    .req_issue    (lane_issue[2]),
    .bist_own     (bist_own[2]),
    .tbus         (tbus),
    .rsp_rw_valid (rw_valid[2]),
    .rsp_rw_id    (rw_id[2]),
    .rsp_rw_rdata (rw_rdata[2]),
    .rsp_r_valid  (r_valid[2]),
    .rsp_r_id     (r_id[2]),
    .rsp_r_rdata  (r_rdata[2]),
    .fail_rec     (fail_rec[2]),
    .scan_out     (scan_out[11:8])
  );

  smem_bank u_bank3 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:12]),
    .req_valid    (lane_valid[3]),
    .req_write    (lane_write),
    .req_row      (lane_row),
    .req_wdata    (lane_wdata),
    .req_id       (lane_id),
    .req_issue    (lane_issue[3]),
    .bist_own     (bist_own[3]),
    .tbus         (tbus),
    .rsp_rw_valid (rw_valid[3]),
    .rsp_rw_id    (rw_id[3]),
    .rsp_rw_rdata (rw_rdata[3]),
    .rsp_r_valid  (r_valid[3]),
    .rsp_r_id     (r_id[3]),
    .rsp_r_rdata  (r_rdata[3]),
    .fail_rec     (fail_rec[3]),
    .scan_out     (scan_out[15:12])
  );

  // Top chains are stitched by the flow
  assign scan_out[19:16] = '0;

  // Response crossbar
  smem_rsp_xbar u_rsp_xbar (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .tag_valid (tag_valid),
    .tag_bank  (tag_bank),
    .tag_lane  (tag_lane),
    .rw_valid  (rw_valid),
    .rw_id     (rw_id),
    .rw_rdata  (rw_rdata),
    .r_valid   (r_valid),
    .r_id      (r_id),
    .r_rdata   (r_rdata),
    .sel_valid (sel_valid),
    .sel_id    (sel_id),
    .sel_rdata (sel_rdata)
  );

  // Register port
  logic        req_to_core;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_to_reg;
  logic [31:0] read_data;

  smem_reg_if u_reg_if (
    .clk_reg     (clk_reg),
    .rst_n       (reg_rst_n),
    .scan_en     (scan_en),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .req_to_core (req_to_core),
    .hold_write  (hold_write),
    .hold_addr   (hold_addr),
    .hold_wdata  (hold_wdata),
    .ack_to_reg  (ack_to_reg),
    .read_data   (read_data)
  );

  // Register file
  logic                     start;
  logic [BANKS-1:0]         start_banks;
  logic [BANKS-1:0]         bist_banks;
  logic [31:0]              background;
  logic [7:0][11:0]         march;
  logic                     busy;
  logic                     done;
  logic [15:0]              cycles;
  logic                     fail;
  logic                     overflow;
  logic [4:0]               fail_count;
  logic [2*BANKS-1:0]       macro_fail;
  logic [15:0]              log_valid;
  logic [15:0][19:0]        log_record;
  logic [2:0]               fail_element;

  smem_regs u_regs (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .req_to_core (req_to_core),
    .hold_write  (hold_write),
    .hold_addr   (hold_addr),
    .hold_wdata  (hold_wdata),
    .ack_to_reg  (ack_to_reg),
    .read_data   (read_data),
    .start       (start),
    .start_banks (start_banks),
    .bist_banks  (bist_banks),
    .background  (background),
    .march       (march),
    .busy        (busy),
    .done        (done),
    .cycles      (cycles),
    .fail        (fail),
    .overflow    (overflow),
    .fail_count  (fail_count),
    .macro_fail  (macro_fail),
    .log_valid   (log_valid),
    .log_record  (log_record)
  );

  // BIST
  smem_bist_engine u_bist_engine (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (start),
    .start_banks  (start_banks),
    .bist_banks   (bist_banks),
    .background   (background),
    .march        (march),
    .test_req     (test_req),
    .test_gnt     (test_gnt),
    .tbus         (tbus),
    .fail_element (fail_element),
    .busy         (busy),
    .done         (done),
    .cycles       (cycles)
  );

  smem_fail_capture u_fail_capture (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .clear      (start),
    .capture    (busy),
    .banks      (bist_banks),
    .fail_rec   (fail_rec),
    .element    (fail_element),
    .fail       (fail),
    .overflow   (overflow),
    .fail_count (fail_count),
    .macro_fail (macro_fail),
    .log_valid  (log_valid),
    .log_record (log_record)
  );

endmodule
