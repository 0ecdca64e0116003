// Spectrum arrays and the broadcast of current and delayed spectra in slot order.
module svr_xform_bcast
  import svr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  spec_wr_en,
  input  logic                  spec_wr_array,
  input  logic [6:0]            spec_wr_addr,
  input  logic [SPEC_BUS_W-1:0] spec_wr_data,
  input  logic                  cur_start,     // slot 0 read of the block in F2
  input  logic [2:0]            cur_block,
  input  logic                  del_start,     // slot 0 read of the block in F6
  input  logic [2:0]            del_block,
  output logic [SPEC_BUS_W-1:0] spec_data
);

  localparam int PHASE_W = $clog2(SLOT_CYCLES);

  // READ STREAMS
  // Each stream reads one bin per slot. Block b lives in array b[0], words {b[2:1], bin}.
  logic               cur_active;
  logic [PHASE_W-1:0] cur_phase;
  logic [4:0]         cur_slot;
  logic [2:0]         cur_block_q;
  logic               cur_read;
  logic               cur_array;
  logic [6:0]         cur_addr;
  logic               del_active;
  logic [PHASE_W-1:0] del_phase;
  logic [4:0]         del_slot;
  logic [2:0]         del_block_q;
  logic               del_read;
  logic               del_array;
  logic [6:0]         del_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_active <= 1'b0;
      cur_phase <= '0;
      cur_slot <= '0;
      cur_block_q <= '0;
      del_active <= 1'b0;
      del_phase <= '0;
      del_slot <= '0;
      del_block_q <= '0;
    end else begin
      if (cur_start) begin
        cur_active <= 1'b1;
        cur_phase <= PHASE_W'(1);
        cur_slot <= '0;
        cur_block_q <= cur_block;
      end else if (cur_active) begin
        if (cur_phase == PHASE_W'(SLOT_CYCLES - 1)) begin
          cur_phase <= '0;
          cur_slot <= cur_slot + 1'b1;
          if (cur_slot == 5'd31) begin
            cur_active <= 1'b0;
          end
        end else begin
          cur_phase <= cur_phase + 1'b1;
        end
      end
      if (del_start) begin
        del_active <= 1'b1;
        del_phase <= PHASE_W'(1);
        del_slot <= '0;
        del_block_q <= del_block;
      end else if (del_active) begin
        if (del_phase == PHASE_W'(SLOT_CYCLES - 1)) begin
          del_phase <= '0;
          del_slot <= del_slot + 1'b1;
          if (del_slot == 5'd31) begin
            del_active <= 1'b0;
          end
        end else begin
          del_phase <= del_phase + 1'b1;
        end
      end
    end
  end

  assign cur_read = cur_start | (cur_active & (cur_phase == '0));
  assign cur_array = cur_start ? cur_block[0] : cur_block_q[0];
  assign cur_addr = cur_start ? {cur_block[2:1], 5'd0} : {cur_block_q[2:1], slot_bin(cur_slot)};
  assign del_read = del_start | (del_active & (del_phase == '0));
  assign del_array = del_start ? del_block[0] : del_block_q[0];
  assign del_addr = del_start ? {del_block[2:1], 5'd0} : {del_block_q[2:1], slot_bin(del_slot)};

  // SCHEDULE CHECKS
  // The checks start after the first reset, because the sequencers hold random values before it.
  localparam logic [15:0] CHECK_KEY = 16'hc3a5;

  logic [15:0] check_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_key <= CHECK_KEY;
    end
  end

  // The streams are offset by a cycle count that is not a multiple of the slot, so they never
  // read in one cycle and the output never has to drop one of them.
  always_ff @(posedge clk) begin
    if (rst_n && check_key == CHECK_KEY) begin
      assert (!(cur_read && del_read))
        else $error("svr_xform_bcast: current and delayed reads in one cycle");
    end
  end

  // SPECTRUM ARRAYS
  logic [63:0] rd_data [2];

  for (genvar a = 0; a < 2; a++) begin : g_array
    logic       rd_cur;
    logic       rd_del;
    logic       rd_en;
    logic [6:0] rd_addr;
    logic       wr_en;

    assign rd_cur = cur_read & (cur_array == 1'(a));
    assign rd_del = del_read & (del_array == 1'(a));
    assign rd_en = rd_cur | rd_del;
    assign rd_addr = rd_cur ? cur_addr : del_addr;
    assign wr_en = spec_wr_en & (spec_wr_array == 1'(a));

    svr_rf_128x64 u_spectrum (
      .clk(clk),
      .rd_en(rd_en),
      .rd_addr(rd_addr),
      .rd_data(rd_data[a]),
      .wr_en(wr_en),
      .wr_addr(spec_wr_addr),
      .wr_half(2'b11),
      .wr_data(64'(spec_wr_data))
    );

    // A word read in the cycle of its write would return the old contents.
    always_ff @(posedge clk) begin
      if (rst_n && check_key == CHECK_KEY) begin
        assert (!(rd_en && wr_en && rd_addr == spec_wr_addr))
          else $error("svr_xform_bcast: spectrum array %0d word %0d read and written in one cycle",
                      a, rd_addr);
      end
    end
  end

  // OUTPUT
  // Cycles that carry no spectrum drive zero. The source array is chosen a cycle ahead of the
  // data, so the output register sees one two-way select.
  logic [1:0] cur_pending;
  logic [1:0] cur_from;
  logic [1:0] del_pending;
  logic [1:0] del_from;
  logic       out_read;
  logic       out_array;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_pending <= '0;
      del_pending <= '0;
      cur_from <= '0;
      del_from <= '0;
      out_read <= 1'b0;
      out_array <= 1'b0;
      spec_data <= '0;
    end else begin
      cur_pending <= {cur_pending[0], cur_read};
      cur_from <= {cur_from[0], cur_array};
      del_pending <= {del_pending[0], del_read};
      del_from <= {del_from[0], del_array};
      out_read <= cur_pending[1] | del_pending[1];
      out_array <= cur_pending[1] ? cur_from[1] : del_from[1];
      spec_data <= out_read ? rd_data[out_array][SPEC_BUS_W-1:0] : '0;
    end
  end

  logic [63:SPEC_BUS_W] unused_high [2];
  assign unused_high[0] = rd_data[0][63:SPEC_BUS_W];
  assign unused_high[1] = rd_data[1][63:SPEC_BUS_W];

endmodule
