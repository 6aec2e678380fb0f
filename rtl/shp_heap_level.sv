// One step of the pipelined heap. The operation holds item x and node p of level LEVEL, sees
// p's two children, and decides p's new content and which child the operation moves on to.
// Times compare modulo 2^20. Where the children come from an SRAM, the child that replace
// and delete take is given by a flag kept in flops for each pair (hint_right), so the
// next SRAM's address does not wait for a compare of the read data. The written node is
// either the picked child or the step's other value (take_child), and the SRAM levels
// register the three instead of the selected word, so the compare drives a single flop.
module shp_heap_level #(
  parameter int LEVEL = 0,
  parameter bit HINTED = 1'b0,
  localparam int NW = 10 - LEVEL,
  localparam int CW = (LEVEL < 9) ? 9 - LEVEL : 1
) (
  input  logic                op_active,
  input  logic [1:0]          op_kind,
  input  logic [19:0]         x_time,
  input  logic [9:0]          x_conn,
  input  logic [19:0]         p_time,
  input  logic [9:0]          p_conn,
  input  logic [NW-1:0]       p_free,
  input  logic [19:0]         left_time,
  input  logic [9:0]          left_conn,
  input  logic [CW-1:0]       left_free,
  input  logic [19:0]         right_time,
  input  logic [9:0]          right_conn,
  input  logic [CW-1:0]       right_free,
  input  logic                hint_right,
  output logic                write,
  output logic [19:0]         w_time,
  output logic [9:0]          w_conn,
  output logic                take_child,
  output logic [19:0]         child_time,
  output logic [9:0]          child_conn,
  output logic [19:0]         other_time,
  output logic [9:0]          other_conn,
  output logic [NW-1:0]       w_free,
  output logic                go_right,
  output logic                next_active,
  output logic [19:0]         next_x_time,
  output logic [9:0]          next_x_conn,
  output logic [19:0]         next_p_time,
  output logic [9:0]          next_p_conn,
  output logic [CW-1:0]       next_p_free
);

  localparam logic [NW-1:0] NODE_SIZE = {NW{1'b1}};
  localparam logic [CW-1:0] CHILD_SIZE = {CW{1'b1}};
  localparam bit LEAF = (LEVEL == 9);

  localparam logic [1:0] OP_INSERT = 2'd0;
  localparam logic [1:0] OP_REPLACE = 2'd1;

  // Modular compares
  logic x_before_p;
  logic r_before_l;
  logic l_before_x;
  logic r_before_x;

  shp_time_compare u_x_p (
    .a       (x_time),
    .b       (p_time),
    .a_first (x_before_p)
  );

  shp_time_compare u_r_l (
    .a       (right_time),
    .b       (left_time),
    .a_first (r_before_l)
  );

  shp_time_compare u_l_x (
    .a       (left_time),
    .b       (x_time),
    .a_first (l_before_x)
  );

  shp_time_compare u_r_x (
    .a       (right_time),
    .b       (x_time),
    .a_first (r_before_x)
  );

  // Children
  logic left_valid;
  logic right_valid;
  logic child_valid;
  logic pick_right;
  logic child_before_x;
  logic p_empty;

  assign left_valid = !LEAF && (left_free != CHILD_SIZE);
  assign right_valid = !LEAF && (right_free != CHILD_SIZE);
  assign child_valid = left_valid || right_valid;
  assign pick_right = HINTED ? hint_right : (right_valid && (!left_valid || r_before_l));
  assign child_before_x = pick_right ? r_before_x : l_before_x;
  assign p_empty = (p_free == NODE_SIZE);

  assign child_time = pick_right ? right_time : left_time;
  assign child_conn = pick_right ? right_conn : left_conn;

  // Step decision
  always_comb begin
    write = op_active;
    take_child = 1'b0;
    other_time = x_time;
    other_conn = x_conn;
    w_free = p_free;
    go_right = pick_right;
    next_active = 1'b0;
    next_x_time = x_time;
    next_x_conn = x_conn;

    case (op_kind)
      OP_INSERT: begin
        w_free = p_free - 1'b1;
        go_right = (left_free == '0);
        if (!p_empty) begin
          next_active = op_active;
          if (!x_before_p) begin
            other_time = p_time;
            other_conn = p_conn;
          end else begin
            next_x_time = p_time;
            next_x_conn = p_conn;
          end
        end
      end
      OP_REPLACE: begin
        if (child_valid && child_before_x) begin
          take_child = 1'b1;
          next_active = op_active;
        end
      end
      default: begin
        // delete
        w_free = p_free + 1'b1;
        if (child_valid) begin
          take_child = 1'b1;
          next_active = op_active;
        end else begin
          other_time = '0;
          other_conn = '0;
        end
      end
    endcase
  end

  assign w_time = take_child ? child_time : other_time;
  assign w_conn = take_child ? child_conn : other_conn;

  assign next_p_time = go_right ? right_time : left_time;
  assign next_p_conn = go_right ? right_conn : left_conn;
  assign next_p_free = go_right ? right_free : left_free;

endmodule
