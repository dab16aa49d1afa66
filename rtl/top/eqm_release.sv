// Release counts and grant drains

module eqm_release
  import eqm_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_n,

  input  logic                          event_valid,
  input  logic [3:0]                    event_module,
  input  logic [2:0]                    event_class,
  input  logic [7:0]                    event_count,

  input  logic [3:0]                    own_module,
  input  logic [MODULES - 1:0]          table_valid,
  input  logic [MODULES - 1:0][2:0]     table_link,
  input  logic [MODULES - 1:0][2:0]     table_peer_link,

  input  logic [LINKS - 1:0]            grant_ready,
  output logic [LINKS - 1:0]            grant_valid,
  output logic [LINKS - 1:0][31:0]      grant_word,

  output logic                          discard,
  output logic                          overflow
);

  logic [PENDING_BITS - 1:0]             pending [MODULES][CLASSES];
  logic [MODULES - 1:0][CLASSES - 1:0]   nonzero;
  logic [MODULES - 1:0][CLASSES - 1:0]   above;

  // choice per module: class offered for its next word
  logic [MODULES - 1:0][CLASSES - 1:0]   class_grant;
  logic [MODULES - 1:0][2:0]             class_index;
  logic [MODULES - 1:0][AMOUNT_BITS - 1:0] amount;
  logic [MODULES - 1:0]                  module_ready;
  logic [MODULES - 1:0]                  chosen;

  // choice per link: module of its next word
  logic [LINKS - 1:0][MODULES - 1:0]     mapped;
  logic [LINKS - 1:0][MODULES - 1:0]     mapped_next;
  logic [MODULES - 1:0][2:0]             peer_link;
  logic [LINKS - 1:0][MODULES - 1:0]     module_request;
  logic [LINKS - 1:0][MODULES - 1:0]     module_grant;
  logic [LINKS - 1:0]                    load;

  // word held per link until the slice takes it
  logic [LINKS - 1:0]                    word_valid;
  logic [LINKS - 1:0][3:0]               word_module;
  logic [LINKS - 1:0][2:0]               word_peer_link;
  logic [LINKS - 1:0][2:0]               word_class;
  logic [LINKS - 1:0][AMOUNT_BITS - 1:0] word_amount;

  // drain of the word chosen in the last cycle, per module
  logic [MODULES - 1:0]                  drain;
  logic [MODULES - 1:0][2:0]             drain_class;
  logic [MODULES - 1:0][AMOUNT_BITS - 1:0] drain_amount;
  logic [MODULES - 1:0][CLASSES - 1:0]   drained;
  logic [MODULES - 1:0][PENDING_BITS - 1:0] remainder;
  logic [MODULES - 1:0]                  remainder_nonzero;

  // release event, one cycle after it is taken
  logic                                  event_in_range;
  logic                                  event_table_valid;
  logic [MODULES - 1:0][CLASSES - 1:0]   hit;
  logic [MODULES - 1:0][CLASSES - 1:0]   hit_next;
  logic [7:0]                            hit_count;
  logic [MODULES - 1:0][PENDING_BITS - 1:0] event_new;
  logic [MODULES - 1:0]                  event_nonzero;
  logic [MODULES - 1:0]                  event_overflow;

  // choose a class in every module
  for (genvar m = 0; m < MODULES; m++) begin : g_module
    eqm_round_robin #(
      .WIDTH(CLASSES)
    ) u_class (
      .clk_core(clk_core),
      .rst_n(rst_n),
      .request(nonzero[m]),
      .advance(chosen[m]),
      .grant(class_grant[m])
    );

    logic [2:0]               index;
    logic [AMOUNT_BITS - 1:0] low;
    logic                     high;

    // Mux the low 12 bits and a flag of the high bits, so that the amount
    // needs no compare after the class choice.
    for (genvar c = 0; c < CLASSES; c++) begin : g_above
      assign above[m][c] = |pending[m][c][PENDING_BITS - 1:AMOUNT_BITS];
    end

    always_comb begin
      index = '0;
      low = '0;
      high = 1'b0;
      for (int c = 0; c < CLASSES; c++) begin
        if (class_grant[m][c]) begin
          index = index | 3'(c);
          low = low | pending[m][c][AMOUNT_BITS - 1:0];
          high = high | above[m][c];
        end
      end
    end

    assign class_index[m] = index;
    assign amount[m] = low | {AMOUNT_BITS{high}};

    // A module drained in this cycle waits until its count is updated.
    assign module_ready[m] = (|nonzero[m]) & ~drain[m];
  end

  // Copy the table beside the counts, so that the wires from the register
  // block end in flops. The peer link is copied in the same cycle as the
  // mask, or a word chosen just after a table write would mix two entries.
  // The next value is formed bit by bit outside the process and the flops
  // take it whole: Icarus, which the four-state check uses, rejects a
  // variable index into a two-dimensional packed array on the left of a
  // nonblocking assignment.
  for (genvar i = 0; i < LINKS; i++) begin : g_mapped
    for (genvar m = 0; m < MODULES; m++) begin : g_bit
      assign mapped_next[i][m] = table_valid[m] & (table_link[m] == 3'(i));
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      mapped <= '0;
    end else begin
      mapped <= mapped_next;
    end
  end

  // peer link copy, not reset
  always_ff @(posedge clk_core) begin
    peer_link <= table_peer_link;
  end

  // choose a module on every link and hold its grant word
  for (genvar i = 0; i < LINKS; i++) begin : g_link
    logic [3:0]               choice_module;
    logic [2:0]               choice_peer_link;
    logic [2:0]               choice_class;
    logic [AMOUNT_BITS - 1:0] choice_amount;
    logic [30:0]              word_body;

    for (genvar m = 0; m < MODULES; m++) begin : g_request
      assign module_request[i][m] = module_ready[m] & mapped[i][m];
    end

    eqm_round_robin #(
      .WIDTH(MODULES)
    ) u_module (
      .clk_core(clk_core),
      .rst_n(rst_n),
      .request(module_request[i]),
      .advance(load[i]),
      .grant(module_grant[i])
    );

    always_comb begin
      choice_module = '0;
      choice_peer_link = '0;
      choice_class = '0;
      choice_amount = '0;
      for (int m = 0; m < MODULES; m++) begin
        if (module_grant[i][m]) begin
          choice_module = choice_module | 4'(m);
          choice_peer_link = choice_peer_link | peer_link[m];
          choice_class = choice_class | class_index[m];
          choice_amount = choice_amount | amount[m];
        end
      end
    end

    // load a new word when the held one is taken or none is held
    assign load[i] = (|module_request[i]) & (~word_valid[i] | grant_ready[i]);

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        word_valid[i] <= 1'b0;
      end else if (load[i]) begin
        word_valid[i] <= 1'b1;
      end else if (grant_ready[i]) begin
        word_valid[i] <= 1'b0;
      end
    end

    // payload, not reset
    always_ff @(posedge clk_core) begin
      if (load[i]) begin
        word_module[i] <= choice_module;
        word_peer_link[i] <= choice_peer_link;
        word_class[i] <= choice_class;
        word_amount[i] <= choice_amount;
      end
    end

    assign word_body = {word_module[i], own_module, word_peer_link[i], word_class[i], word_amount[i], 5'd0};
    assign grant_valid[i] = word_valid[i];
    assign grant_word[i] = {word_body, ^word_body};
  end

  // Subtract each chosen amount in the next cycle, whether or not its link
  // has passed the word on. A module maps to one link, so at most one link
  // chooses it in a cycle.
  for (genvar m = 0; m < MODULES; m++) begin : g_drain
    logic [LINKS - 1:0]        chosen_by;
    logic [PENDING_BITS - 1:0] count;

    for (genvar i = 0; i < LINKS; i++) begin : g_link
      assign chosen_by[i] = module_grant[i][m] & load[i];
    end

    assign chosen[m] = |chosen_by;

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        drain[m] <= 1'b0;
      end else begin
        drain[m] <= chosen[m];
      end
    end

    // payload, not reset
    always_ff @(posedge clk_core) begin
      if (chosen[m]) begin
        drain_class[m] <= class_index[m];
        drain_amount[m] <= amount[m];
      end
    end

    for (genvar c = 0; c < CLASSES; c++) begin : g_class
      assign drained[m][c] = drain[m] & (drain_class[m] == 3'(c));
    end

    always_comb begin
      count = '0;
      for (int c = 0; c < CLASSES; c++) begin
        if (drain_class[m] == 3'(c)) begin
          count = count | pending[m][c];
        end
      end
    end

    // Events only raise a count, so the count still covers the amount.
    assign remainder[m] = count - PENDING_BITS'(drain_amount[m]);
    assign remainder_nonzero[m] = count != PENDING_BITS'(drain_amount[m]);
  end

  // check the event against the module table
  assign event_in_range = 32'(event_module) < MODULES;

  always_comb begin
    event_table_valid = 1'b0;
    for (int m = 0; m < MODULES; m++) begin
      if (event_module == 4'(m)) begin
        event_table_valid = table_valid[m];
      end
    end
  end

  assign discard = event_valid & ~(event_in_range & event_table_valid);

  // Register the event as a one-hot count select, so that the add below
  // starts from flops beside the counts. As for the table copy above, the
  // next value is formed outside the process.
  for (genvar m = 0; m < MODULES; m++) begin : g_hit
    for (genvar c = 0; c < CLASSES; c++) begin : g_class
      assign hit_next[m][c] = event_valid & event_table_valid & (event_module == 4'(m)) & (event_class == 3'(c));
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      hit <= '0;
    end else begin
      hit <= hit_next;
    end
  end

  // payload, not reset
  always_ff @(posedge clk_core) begin
    hit_count <= event_count;
  end

  // Add the event in every module, so that each sum drives only its own
  // eight counts. A drain of the same count in this cycle is applied with
  // the add.
  for (genvar m = 0; m < MODULES; m++) begin : g_event
    logic [PENDING_BITS - 1:0]                old;
    logic                                     same;
    logic [AMOUNT_BITS - 1:0]                 subtract;
    logic [AMOUNT_BITS + 1:0]                 low;
    logic                                     borrow;
    logic                                     carry;
    logic [PENDING_BITS - AMOUNT_BITS - 1:0]  high;
    logic [PENDING_BITS - AMOUNT_BITS - 1:0]  high_up;
    logic [PENDING_BITS - AMOUNT_BITS - 1:0]  high_down;
    logic                                     saturate;

    always_comb begin
      old = '0;
      for (int c = 0; c < CLASSES; c++) begin
        if (hit[m][c]) begin
          old = old | pending[m][c];
        end
      end
    end

    assign same = |(hit[m] & drained[m]);
    assign subtract = same ? drain_amount[m] : '0;

    // Add the low 12 bits alone and move the high bits by the carry or
    // borrow out of them, which keeps the adder 12 bits deep. The count
    // covers the amount, so a borrow never wraps the high bits.
    assign low = (AMOUNT_BITS + 2)'(old[AMOUNT_BITS - 1:0]) + (AMOUNT_BITS + 2)'(hit_count) - (AMOUNT_BITS + 2)'(subtract);
    assign borrow = low[AMOUNT_BITS + 1];
    assign carry = low[AMOUNT_BITS] & ~borrow;
    assign high_up = old[PENDING_BITS - 1:AMOUNT_BITS] + 1'b1;
    assign high_down = old[PENDING_BITS - 1:AMOUNT_BITS] - 1'b1;
    assign high = borrow ? high_down : (carry ? high_up : old[PENDING_BITS - 1:AMOUNT_BITS]);
    assign saturate = carry & (&old[PENDING_BITS - 1:AMOUNT_BITS]);

    assign event_new[m] = saturate ? '1 : {high, low[AMOUNT_BITS - 1:0]};
    assign event_nonzero[m] = (old != PENDING_BITS'(subtract)) | (|hit_count);
    assign event_overflow[m] = (|hit[m]) & saturate;
  end

  // Register the saturation strobe, because it comes from an adder's carry
  // and feeds a counter enable in the register block.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= |event_overflow;
    end
  end

  // pending counts
  for (genvar m = 0; m < MODULES; m++) begin : g_count
    for (genvar c = 0; c < CLASSES; c++) begin : g_class
      always_ff @(posedge clk_core) begin
        if (!rst_n) begin
          pending[m][c] <= '0;
          nonzero[m][c] <= 1'b0;
        end else if (hit[m][c]) begin
          pending[m][c] <= event_new[m];
          nonzero[m][c] <= event_nonzero[m];
        end else if (drained[m][c]) begin
          pending[m][c] <= remainder[m];
          nonzero[m][c] <= remainder_nonzero[m];
        end
      end
    end
  end

endmodule
