// Heap SRAM inputs and tokens during the bench's runs: no X at an access, no node position past its level
module heap_x_monitor (
  input logic              clk,
  input logic              rst_n,
  input logic              init_active,
  input logic              init_write,
  input logic [9:0]        tok_active,
  input logic [8:0]        tok_p [10],
  input logic [1:0]        tok_op [10],
  input logic [19:0]       tok_x_time [10],
  input logic [19:0]       tok_p_time [10],
  input logic [9:0]        tok_p_free [10],
  input logic              s_valid,
  input logic [19:0]       s_time,
  input logic [9:0]        s_conn,
  input logic [3:0]        hint_right,
  input logic [4:0]        mem_enable,
  input logic [4:0]        mem_write,
  input logic [4:0][7:0]   mem_addr,
  input logic [4:0][63:0]  mem_wdata,
  input logic [4:0][63:0]  mem_wmask
);
  int accesses [5];
  int writes [5];
  int bad_access [5];
  int bad_bit [5];
  int bad_token = 0;
  int bad_hint = 0;
  int bad_field = 0;
  int bad_s = 0;
  int deepest = -1;
  int first_reports = 0;

  localparam int ADDR_BITS [5] = '{8, 6, 6, 8, 8};

  function automatic void complain(string text);
    if (first_reports < 10) $display("XMON %t %s", $time, text);
    first_reports++;
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      for (int k = 0; k < 10; k++) begin
        if (tok_active[k] === 1'b1) begin
          if (k > deepest) deepest = k;
          if ($isunknown(tok_p[k]) || (k < 9 && (tok_p[k] >> k) != 0)) begin
            bad_token++;
            complain($sformatf("step %0d token position %b", k, tok_p[k]));
          end
          if ($isunknown({tok_op[k], tok_x_time[k], tok_p_free[k]}) ||
              (tok_p_free[k] != 10'h3ff && tok_p_free[k] != 10'((1 << (10 - k)) - 1) && $isunknown(tok_p_time[k]))) begin
            bad_field++;
            complain($sformatf("step %0d token fields op %b x %h p %h free %h", k, tok_op[k], tok_x_time[k],
                               tok_p_time[k], tok_p_free[k]));
          end
          if (k >= 5 && k <= 8 && $isunknown(hint_right[k-5])) begin
            bad_hint++;
            complain($sformatf("step %0d pair flag unknown", k));
          end
        end
      end

      if (s_valid === 1'b1 && $isunknown({s_time, s_conn})) begin
        bad_s++;
        complain("staged minimum unknown");
      end

      // Ports 1 to 4 are u_hp6 to u_hp9
      for (int p = 1; p < 5; p++) begin
        logic [7:0] addr;
        addr = mem_addr[p] & ((1 << ADDR_BITS[p]) - 1);
        if ($isunknown(mem_enable[p])) begin
          bad_access[p]++;
          complain($sformatf("port %0d enable unknown", p));
        end else if (mem_enable[p]) begin
          accesses[p]++;
          if ($isunknown(mem_write[p]) || $isunknown(addr)) begin
            bad_access[p]++;
            complain($sformatf("port %0d access with write %b address %b", p, mem_write[p], addr));
          end
          if (mem_write[p] === 1'b1) begin
            writes[p]++;
            if ($isunknown(mem_wmask[p]) || $isunknown(mem_wdata[p] & mem_wmask[p])) begin
              bad_access[p]++;
              complain($sformatf("port %0d write data %h mask %h", p, mem_wdata[p], mem_wmask[p]));
            end
          end

          // Level 6 has 32 pairs, so u_hp6's A_ADDR[5] must stay 0. Level 8 has 128, but its initialization
          // writes all 256 words, the last one a cycle after init_active falls.
          if ((p == 1 && addr[5] !== 1'b0) || (p == 3 && !init_active && !init_write && addr[7] !== 1'b0)) begin
            bad_bit[p]++;
            complain($sformatf("port %0d address %b past the level", p, addr));
          end
        end
      end
    end
  end

  final begin
    $display("XMON deepest_step=%0d bad_token=%0d bad_hint=%0d bad_field=%0d bad_s=%0d", deepest, bad_token, bad_hint,
             bad_field, bad_s);
    for (int p = 1; p < 5; p++)
      $display("XMON u_hp%0d accesses=%0d writes=%0d bad_access=%0d bad_top_bit=%0d",
               p + 5, accesses[p], writes[p], bad_access[p], bad_bit[p]);
  end
endmodule

bind shp_heap heap_x_monitor u_heap_x_monitor (
  .clk         (clk),
  .rst_n       (rst_n),
  .init_active (init_active),
  .init_write  (init_write),
  .tok_active  (tok_active),
  .tok_p       (tok_p),
  .tok_op      (tok_op),
  .tok_x_time  (tok_x_time),
  .tok_p_time  (tok_p_time),
  .tok_p_free  (tok_p_free),
  .s_valid     (s_valid),
  .s_time      (s_time),
  .s_conn      (s_conn),
  .hint_right  ({step[8].hint_right, step[7].hint_right, step[6].hint_right, step[5].hint_right}),
  .mem_enable  (mem_enable),
  .mem_write   (mem_write),
  .mem_addr    (mem_addr),
  .mem_wdata   (mem_wdata),
  .mem_wmask   (mem_wmask)
);
