module tb_picker_start;

  logic               clk = 1'b0;
  logic               rst;
  logic               pick_block;
  logic [127:0]       entry_thread;
  logic [127:0]       row_pickable;
  logic [128*4-1:0]   row_age;
  logic [128*16-1:0]  row_mask;
  logic [3:0]         bank_credit;

  logic [3:0]   valid_mask,  valid_index;
  logic [27:0]  index_mask,  index_index;
  logic [3:0]   bank_mask,   bank_index;
  logic [63:0]  fills_mask,  fills_index;
  logic [127:0] clear_mask,  clear_index;
  logic         idle_mask,   idle_index;

  rpl_cancel_picker_mask u_mask (
    .clk, .rst, .scan_en(1'b0), .pick_block, .entry_thread, .row_pickable, .row_age, .row_mask, .bank_credit,
    .pick_valid(valid_mask), .pick_index(index_mask), .pick_bank(bank_mask), .pick_mask(fills_mask),
    .pick_clear(clear_mask), .picks_idle(idle_mask)
  );

  rpl_cancel_picker u_index (
    .clk, .rst, .scan_en(1'b0), .pick_block, .entry_thread, .row_pickable, .row_age, .row_mask, .bank_credit,
    .pick_valid(valid_index), .pick_index(index_index), .pick_bank(bank_index), .pick_mask(fills_index),
    .pick_clear(clear_index), .picks_idle(idle_index)
  );

  always #1 clk = ~clk;

  int unsigned cycles = 200000;
  int unsigned seed = 1;
  int unsigned mismatches = 0;
  int unsigned saturated_picks = 0;
  int unsigned wraps = 0;

  // rows stay pickable until picked, as in the issue queue, and most of them saturate, so that the round
  // robin at age 15 runs long and wraps
  task automatic refill(input int density, input int saturate);
    for (int r = 0; r < 128; r++) begin
      if (!row_pickable[r] && $urandom_range(99) < density) begin
        row_pickable[r] = 1'b1;
        entry_thread[r] = $urandom_range(1);
        row_age[r*4 +: 4] = $urandom_range(99) < saturate ? 4'd15 : 4'($urandom_range(15));
        row_mask[r*16 +: 16] = 16'($urandom);
      end
    end
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    rst = 1'b1;
    pick_block = 1'b0;
    bank_credit = '1;
    row_pickable = '0;
    entry_thread = '0;
    row_age = '0;
    row_mask = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #0.5;
      if ({valid_mask, index_mask, bank_mask, fills_mask, clear_mask, idle_mask}
          !== {valid_index, index_index, bank_index, fills_index, clear_index, idle_index}) begin
        mismatches++;
        if (mismatches <= 5) begin
          $display("cycle %0d: row masks give valid %b index %h bank %b, row index gives valid %b index %h bank %b",
                   cycle, valid_mask, index_mask, bank_mask, valid_index, index_index, bank_index);
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (valid_mask[lane] && row_age[index_mask[lane*7 +: 7]*4 +: 4] == 4'd15) begin
          saturated_picks++;
        end
      end
      if ((valid_mask[0] && valid_mask[1] && index_mask[13:7] < index_mask[6:0])
          || (valid_mask[2] && valid_mask[3] && index_mask[27:21] < index_mask[20:14])) begin
        wraps++;
      end

      @(negedge clk);
      row_pickable = row_pickable & ~clear_mask;
      refill($urandom_range(99) < 50 ? 2 : 20, 80);
      bank_credit = 4'($urandom);
      pick_block = $urandom_range(99) < 3;
      rst = $urandom_range(9999) == 0;
      if ($urandom_range(999) == 0) begin
        row_pickable = '0;
      end
    end

    $display("%0d cycles, %0d picks at age 15, %0d cycles with the second pick below the first", cycles,
             saturated_picks, wraps);
    if (mismatches == 0 && saturated_picks > cycles && wraps > cycles / 100) begin
      $display("PICKER START PASS: both forms gave the same picks in every cycle");
    end else begin
      $display("PICKER START FAIL: %0d cycles differ", mismatches);
      $error("the two forms of the start differ");
    end
    $finish;
  end

endmodule
