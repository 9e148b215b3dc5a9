// Configuration unit of the laser profile engine.
module lpe_cfg #(
  parameter int LANES = 4
) (
  // CLOCKS AND RESETS
  input  logic                 clk_cfg,
  input  logic                 rst_cfg_n,       // u_cfg_reset output: clk_cfg domain, asynchronous assert
  input  logic                 clk_core,
  input  logic                 rst_link_n,      // u_link_reset output: rst_cfg_n synchronized into clk_core
  input  logic                 core_rst_n,      // u_core_reset output: clk_core domain, asynchronous assert
  // AXI4-LITE
  input  logic                 s_axil_awvalid,
  output logic                 s_axil_awready,
  input  logic [11:0]          s_axil_awaddr,
  input  logic                 s_axil_wvalid,
  output logic                 s_axil_wready,
  input  logic [31:0]          s_axil_wdata,
  input  logic [3:0]           s_axil_wstrb,
  output logic                 s_axil_bvalid,
  input  logic                 s_axil_bready,
  output logic [1:0]           s_axil_bresp,
  input  logic                 s_axil_arvalid,
  output logic                 s_axil_arready,
  input  logic [11:0]          s_axil_araddr,
  output logic                 s_axil_rvalid,
  input  logic                 s_axil_rready,
  output logic [31:0]          s_axil_rdata,
  output logic [1:0]           s_axil_rresp,
  // REGISTERS (clk_core)
  output logic                 run,
  output logic [7:0]           thresh_level,
  output logic [10:0]          gate_rows,
  output logic [87:0]          line_row,        // line j at [11j+10:11j]
  output logic [255:0]         xmap,            // line j at [32j+31:32j] = {x1, x0}
  // STATUS (clk_core)
  input  logic                 status_active,
  input  logic                 status_frame_ok,
  input  logic [3:0]           drop_inc,        // candidates dropped this cycle
  input  logic [1:0]           beat_drop_inc,   // beats dropped this cycle
  input  logic                 frame_inc,       // a complete frame ended this cycle
  // COEFFICIENT TABLE PORT 0, shared by every copy
  output logic                 cm_csb,          // active low
  output logic                 cm_web,          // active low
  output logic [8:0]           cm_addr,
  output logic [31:0]          cm_din,
  input  logic [31:0]          cm_dout,         // copy 0, after the falling edge of the cycle after the address
  // LANE READS ON PORT 1 IN THIS CYCLE
  input  logic [LANES-1:0]     lane_rd_valid,
  input  logic [9*LANES-1:0]   lane_rd_addr
);

  // COMMAND KINDS AND ADDRESSES
  typedef enum logic [1:0] {
    KIND_READ,
    KIND_WRITE,
    KIND_REJECT                                // write with partial strobes
  } kind_t;

  localparam logic [31:0] ID_VALUE    = 32'h4C50_4531;
  localparam logic [9:0]  WORD_ID     = 10'h000;
  localparam logic [9:0]  WORD_CTRL   = 10'h001;
  localparam logic [9:0]  WORD_THRESH = 10'h002;
  localparam logic [9:0]  WORD_GATE   = 10'h003;
  localparam logic [9:0]  WORD_STATUS = 10'h004;
  localparam logic [9:0]  WORD_COUNT  = 10'h005;
  localparam logic [9:0]  WORD_FRAMES = 10'h006;

  // SLAVE STATE (clk_cfg)
  logic        offer_write;                    // drives awready and wready
  logic        offer_read;
  logic        waiting;                        // command passed on, not answered yet
  logic        write_turn;
  logic        response_error;

  logic        request;
  logic [9:0]  request_address;                // byte address bits 11:2
  logic [31:0] request_data;
  kind_t       request_kind;

  // CORE END STATE (clk_core)
  logic        core_sync;
  logic        core_up;
  logic        acknowledge;
  logic        command_held;
  logic        table_reading;
  logic [9:0]  command_address;
  logic [31:0] command_data;
  kind_t       command_kind;
  logic [31:0] result_data;
  logic        result_error;

  logic [15:0] drops;
  logic [15:0] beats;
  logic [15:0] frames;

  // ACCEPT
  logic write_offered;
  logic pick_write;
  logic pick_read;
  logic idle;
  logic take_write;
  logic take_read;
  logic answered;

  assign write_offered = s_axil_awvalid && s_axil_wvalid;
  assign pick_write = write_offered && (write_turn || !s_axil_arvalid);
  assign pick_read = s_axil_arvalid && !pick_write;
  assign idle = !offer_write && !offer_read && !waiting && !s_axil_bvalid && !s_axil_rvalid;
  assign take_write = offer_write && write_offered;
  assign take_read = offer_read && s_axil_arvalid;
  assign answered = waiting && request == acknowledge;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      offer_write <= 1'b0;
      offer_read <= 1'b0;
      waiting <= 1'b0;
      write_turn <= 1'b1;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
      response_error <= 1'b0;
      s_axil_rdata <= '0;
    end else begin
      offer_write <= idle && core_up && pick_write;
      offer_read <= idle && core_up && pick_read;

      if (take_write || take_read) begin
        waiting <= 1'b1;
        write_turn <= take_read;
      end

      if (answered) begin
        waiting <= 1'b0;
        s_axil_bvalid <= request_kind != KIND_READ;
        s_axil_rvalid <= request_kind == KIND_READ;
        response_error <= result_error;
        if (request_kind == KIND_READ) begin
          s_axil_rdata <= result_data;
        end
      end

      if (s_axil_bvalid && s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  assign s_axil_awready = offer_write;
  assign s_axil_wready = offer_write;
  assign s_axil_arready = offer_read;
  assign s_axil_bresp = {response_error, 1'b0};
  assign s_axil_rresp = {response_error, 1'b0};

  // REQUEST
  // Cleared on a clk_cfg edge, not asynchronously. rst_link_n resets the core
  // end as soon as rst_cfg_n falls and holds it two core cycles past the
  // release, and the request is back at 0 before the core end wakes. An
  // asynchronous clear could reach the request before rst_link_n reaches the
  // core end, and the core would see a command made by the reset.
  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      request <= 1'b0;
      request_address <= '0;
      request_data <= '0;
      request_kind <= KIND_READ;
    end else if (take_write || take_read) begin
      request <= !request;
      request_address <= take_write ? s_axil_awaddr[11:2] : s_axil_araddr[11:2];
      request_data <= s_axil_wdata;
      if (take_read) begin
        request_kind <= KIND_READ;
      end else if (s_axil_wstrb == 4'b1111) begin
        request_kind <= KIND_WRITE;
      end else begin
        request_kind <= KIND_REJECT;
      end
    end
  end

  // CORE STATE SYNCHRONIZER
  always_ff @(posedge clk_core or negedge rst_link_n) begin
    if (!rst_link_n) begin
      core_sync <= 1'b0;
      core_up <= 1'b0;
    end else begin
      core_sync <= core_rst_n;
      core_up <= core_sync;
    end
  end

  // COMMAND COPY
  // The request registers stay fixed until the answer, and the copy follows
  // them while no command is held. Decode and fan-out are kept off the paths
  // from clk_cfg, which stay short against the skew between the clock pins.
  always_ff @(posedge clk_core) begin
    if (!command_held) begin
      command_address <= request_address;
      command_data <= request_data;
      command_kind <= request_kind;
    end
  end

  // DECODE
  logic is_ctrl;
  logic is_thresh;
  logic is_gate;
  logic is_line_row;
  logic is_xmap;
  logic is_table;
  logic writable;
  logic readable;
  logic rejected;
  logic [2:0] line;

  assign is_ctrl = command_address == WORD_CTRL;
  assign is_thresh = command_address == WORD_THRESH;
  assign is_gate = command_address == WORD_GATE;
  assign is_line_row = command_address[9:3] == 7'h02;
  assign is_xmap = command_address[9:3] == 7'h03;
  assign is_table = command_address[9];
  assign line = command_address[2:0];

  assign writable = is_ctrl || is_thresh || is_gate || is_line_row || is_xmap || is_table;
  assign readable = writable || command_address == WORD_ID || command_address == WORD_STATUS
                    || command_address == WORD_COUNT || command_address == WORD_FRAMES;

  always_comb begin
    unique case (command_kind)
      KIND_READ: rejected = !readable;
      KIND_WRITE: rejected = !writable;
      default: rejected = 1'b1;
    endcase
  end

  // PERFORM
  logic [LANES-1:0] lane_hits;
  logic table_read;
  logic table_write;
  logic register_write;
  logic write_blocked;
  logic perform;
  logic finish;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_hits[k] = lane_rd_valid[k] && lane_rd_addr[9*k +: 9] == command_address[8:0];
    end
  end

  assign table_read = is_table && command_kind == KIND_READ;
  assign table_write = is_table && command_kind == KIND_WRITE;
  assign register_write = !is_table && command_kind == KIND_WRITE;
  assign write_blocked = command_held && !table_reading && core_up && table_write && |lane_hits;
  assign perform = command_held && !table_reading && core_up && !write_blocked;
  assign finish = (perform && !table_read) || table_reading;

  always_ff @(posedge clk_core or negedge rst_link_n) begin
    if (!rst_link_n) begin
      command_held <= 1'b0;
      table_reading <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!command_held) begin
        command_held <= request != acknowledge;
      end
      if (perform && table_read) begin
        table_reading <= 1'b1;
      end
      if (finish) begin
        command_held <= 1'b0;
        table_reading <= 1'b0;
        acknowledge <= !acknowledge;
      end
    end
  end

  // TABLE PORT 0
  // A write waits a cycle when a lane reads its address, and the lane then
  // gets the old word. The enable also needs core_up, which keeps the port
  // idle through a core reset.
  assign cm_csb = !(perform && (table_read || table_write));
  assign cm_web = command_kind != KIND_WRITE;
  assign cm_addr = command_address[8:0];
  assign cm_din = command_data;

  // READ RESULT
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    if (is_line_row) begin
      register_value[10:0] = line_row[11*line +: 11];
    end else if (is_xmap) begin
      register_value = xmap[32*line +: 32];
    end else begin
      case (command_address)
        WORD_ID: register_value = ID_VALUE;
        WORD_CTRL: register_value[0] = run;
        WORD_THRESH: register_value[7:0] = thresh_level;
        WORD_GATE: register_value[10:0] = gate_rows;
        WORD_STATUS: register_value[1:0] = {status_frame_ok, status_active};
        WORD_COUNT: register_value = {beats, drops};
        WORD_FRAMES: register_value[15:0] = frames;
        default: register_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (table_reading) begin
      result_data <= cm_dout;
    end else if (perform) begin
      result_data <= register_value;
      result_error <= rejected;
    end
  end

  // REGISTERS
  always_ff @(posedge clk_core or negedge rst_link_n) begin
    if (!rst_link_n) begin
      run <= 1'b0;
      thresh_level <= 8'h10;
      gate_rows <= 11'h040;
      line_row <= {11'd1920, 11'd1664, 11'd1408, 11'd1152, 11'd896, 11'd640, 11'd384, 11'd128};
      xmap <= {8{32'h0100_0000}};
    end else if (perform && register_write) begin
      if (is_ctrl) begin
        run <= command_data[0];
      end
      if (is_thresh) begin
        thresh_level <= command_data[7:0];
      end
      if (is_gate) begin
        gate_rows <= command_data[10:0];
      end
      // One constant slice a line, since a write through a variable slice
      // under an asynchronous reset is read differently by some tools.
      for (int j = 0; j < 8; j++) begin
        if (is_line_row && line == j) begin
          line_row[11*j +: 11] <= command_data[10:0];
        end
        if (is_xmap && line == j) begin
          xmap[32*j +: 32] <= command_data;
        end
      end
    end
  end

  // COUNTERS
  // The increments are registered first to keep the other units' logic out
  // of the carry chains. COUNT and FRAMES lag their events by one cycle.
  logic [3:0]  drop_step;
  logic [1:0]  beat_step;
  logic        frame_step;
  logic [16:0] drops_sum;
  logic [16:0] beats_sum;

  assign drops_sum = 17'(drops) + 17'(drop_step);
  assign beats_sum = 17'(beats) + 17'(beat_step);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_step <= '0;
      beat_step <= '0;
      frame_step <= 1'b0;
      drops <= '0;
      beats <= '0;
      frames <= '0;
    end else begin
      drop_step <= drop_inc;
      beat_step <= beat_drop_inc;
      frame_step <= frame_inc;
      drops <= drops_sum[16] ? 16'hFFFF : drops_sum[15:0];
      beats <= beats_sum[16] ? 16'hFFFF : beats_sum[15:0];
      frames <= frames + 16'(frame_step);
    end
  end

  // ASSERTIONS
  take_when_settled: assert property (@(posedge clk_cfg) disable iff (!rst_cfg_n)
    !(take_write || take_read) || request == acknowledge);

  one_command_per_request: assert property (@(posedge clk_core) disable iff (!rst_link_n)
    !finish || (command_held && request != acknowledge));

  port_idle_in_core_reset: assert property (@(posedge clk_core) disable iff (!rst_link_n)
    core_up || cm_csb);

  write_misses_lane_reads: assert property (@(posedge clk_core) disable iff (!rst_link_n)
    cm_csb || cm_web || lane_hits == '0);

endmodule
