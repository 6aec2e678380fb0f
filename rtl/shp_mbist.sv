// Memory test control. A start written at 0x4010 waits for an edge with no register access in the
// core, then holds the core in reset and starts the three row sequencers. While the hold lasts this
// unit answers every AXI request itself. The test ends once every row has compared its last read,
// again at an edge with no access in the core, and the core then initializes as after a reset.
module shp_mbist #(
  parameter int SRAMS = 12
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               control_write,
  input  logic [11:0]        control_wdata,
  input  logic [1:0]         control_wstrb,
  input  logic [1:0]         read_index,
  output logic [31:0]        read_word,

  input  logic               req,
  input  logic               req_write,
  input  logic [15:0]        req_addr,
  input  logic [31:0]        req_wdata,
  input  logic [3:0]         req_wstrb,
  input  logic               core_ack,
  output logic               ack,
  output logic [63:0]        ack_data,

  output logic               hold,
  output logic               start,
  output logic               finish,
  input  logic [2:0]         row_busy,

  input  logic [SRAMS-1:0]        fail,
  input  logic [SRAMS-1:0][8:0]   fail_addr,
  input  logic [SRAMS-1:0][5:0]   fail_bit,
  input  logic [SRAMS-1:0][2:0]   fail_element,
  input  logic [SRAMS-1:0]        fail_background,
  input  logic [SRAMS-1:0]        fail_expected
);

  logic       start_request;
  logic       done;
  logic [3:0] select;

  // Start and end, each at an edge with no access in the core
  assign start = start_request && !hold && !req && !core_ack;
  assign finish = hold && (row_busy == '0) && !req && !ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_request <= 1'b0;
      hold <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start) begin
        start_request <= 1'b0;
      end else if (control_write && control_wstrb[0] && control_wdata[0]) begin
        start_request <= 1'b1;
      end
      if (start) begin
        hold <= 1'b1;
        done <= 1'b0;
      end else if (finish) begin
        hold <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Register words
  logic [3:0][31:0] words;
  logic             selected;

  assign selected = (select < 4'(SRAMS)) && fail[select];

  always_comb begin
    words[0] = {20'd0, select, 8'd0};
    words[1] = {{(16 - SRAMS){1'b0}}, fail, 13'd0, done && (fail == '0), done, hold};
    words[2] = '0;
    words[3] = '0;
    if (selected) begin
      words[2] = {1'b1, 9'd0, fail_bit[select], 7'd0, fail_addr[select]};
      words[3] = {23'd0, fail_expected[select], 3'd0, fail_background[select], 1'b0, fail_element[select]};
    end
  end

  assign read_word = words[read_index];

  // Answers while the core is held, one cycle after the request arrives
  logic answer;
  logic test_register;

  assign answer = hold && req && !ack;
  assign test_register = (req_addr[15:4] == 12'h401);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (!hold || !req) begin
      ack <= 1'b0;
    end else if (answer) begin
      ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (answer) begin
      ack_data <= (!req_write && test_register) ? {32'd0, words[req_addr[3:2]]} : '0;
    end
  end

  // Select, written through the core's register access or through an answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
    end else if (control_write && control_wstrb[1]) begin
      select <= control_wdata[11:8];
    end else if (answer && req_write && test_register && (req_addr[3:2] == 2'd0) && req_wstrb[1]) begin
      select <= req_wdata[11:8];
    end
  end

endmodule
