// March sequencer for one row of SRAMs. It walks the eight elements of the memory test under the
// checkerboard and then the solid background, one operation a cycle, and drives every SRAM of its row
// from registers with one address and the data and mask of each bit parity. A read's expected value
// follows it one cycle later to the checkers, which see the SRAMs' output in that cycle, and its address
// and element one cycle after that, when the checkers take the first failure.
module shp_mbist_row #(
  parameter int ADDR_BITS = 9
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       start,
  input  logic       finish,
  output logic       busy,

  output logic       select,
  output logic       op_enable,
  output logic       op_write,
  output logic [8:0] op_addr,
  output logic       data_even,
  output logic       data_odd,
  output logic       mask_even,
  output logic       mask_odd,

  output logic       check_valid,
  output logic       check_even,
  output logic       check_odd,
  output logic [8:0] check_addr,
  output logic [2:0] check_element,
  output logic       check_background,
  output logic       late_even,
  output logic       late_odd,
  output logic [8:0] late_addr,
  output logic [2:0] late_element,
  output logic       late_background
);

  localparam logic [ADDR_BITS-1:0] LAST = '1;

  logic                 running;
  logic                 background;
  logic [2:0]           element;
  logic                 phase;
  logic [ADDR_BITS-1:0] addr;
  logic                 late_valid;

  // Clock gate, open from the start until the last compare and while reset is low
  logic gclk;

  shp_clock_gate u_gate (
    .clk     (clk),
    .enable  (start || running || op_enable || check_valid || late_valid || select || !rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Operation of the current step
  logic two_ops;
  logic is_read;
  logic down;
  logic invert_even;
  logic invert_odd;
  logic base_even;
  logic base_odd;
  logic mask_even_next;
  logic mask_odd_next;
  logic [2:0] op_element;
  logic       op_background;

  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign base_even = background || addr[0];
  assign base_odd = background || !addr[0];

  always_comb begin
    is_read = 1'b0;
    invert_even = 1'b0;
    mask_even_next = 1'b1;
    mask_odd_next = 1'b1;
    case (element)
      3'd0: begin
        is_read = 1'b0;
        invert_even = 1'b0;
      end
      3'd1, 3'd3: begin
        is_read = !phase;
        invert_even = phase;
      end
      3'd2, 3'd4: begin
        is_read = !phase;
        invert_even = !phase;
      end
      3'd5: begin
        is_read = 1'b1;
        invert_even = 1'b0;
      end
      3'd6: begin
        is_read = phase;
        invert_even = 1'b1;
        mask_odd_next = phase;
      end
      default: begin
        is_read = phase;
        invert_even = 1'b1;
        mask_even_next = phase;
      end
    endcase
  end

  // Element 6 reads back D with only its even bits inverted
  assign invert_odd = (element == 3'd6) ? !phase : invert_even;

  // Operation registers, which drive the SRAMs of the row
  logic op_read;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      op_enable <= 1'b0;
      op_write <= 1'b0;
      op_read <= 1'b0;
    end else begin
      op_enable <= running;
      op_write <= running && !is_read;
      op_read <= running && is_read;
    end
  end

  always_ff @(posedge gclk) begin
    if (running) begin
      op_addr <= 9'(addr);
      data_even <= base_even ^ invert_even;
      data_odd <= base_odd ^ invert_odd;
      mask_even <= mask_even_next;
      mask_odd <= mask_odd_next;
      op_element <= element;
      op_background <= background;
    end
  end

  // Step through addresses, elements and backgrounds
  logic last_op;
  logic at_end;

  assign last_op = !two_ops || phase;
  assign at_end = down ? (addr == '0) : (addr == LAST);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (running && last_op && at_end && (element == 3'd7) && background) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      background <= 1'b0;
      element <= 3'd0;
      phase <= 1'b0;
      addr <= '0;
    end else if (running) begin
      phase <= !last_op;
      if (last_op) begin
        if (!at_end) begin
          addr <= down ? addr - 1'b1 : addr + 1'b1;
        end else if (element == 3'd7) begin
          background <= 1'b1;
          element <= 3'd0;
          addr <= '0;
        end else begin
          element <= element + 1'b1;
          addr <= ((element == 3'd2) || (element == 3'd3)) ? LAST : '0;
        end
      end
    end
  end

  // Expected value of each read, for the checkers in the next cycle
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= op_read;
    end
  end

  always_ff @(posedge gclk) begin
    if (op_read) begin
      check_even <= data_even;
      check_odd <= data_odd;
      check_addr <= op_addr;
      check_element <= op_element;
      check_background <= op_background;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= check_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (check_valid) begin
      late_even <= check_even;
      late_odd <= check_odd;
      late_addr <= check_addr;
      late_element <= check_element;
      late_background <= check_background;
    end
  end

  // Multiplexer select, held until the test ends so that the core's pins stay off
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      select <= 1'b0;
    end else if (start) begin
      select <= 1'b1;
    end else if (finish) begin
      select <= 1'b0;
    end
  end

  assign busy = running || op_enable || check_valid || late_valid;

endmodule
