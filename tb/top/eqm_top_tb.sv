// Arranmore-EQM top-level testbench

`timescale 1ns/1ps

module eqm_top_tb;

  import eqm_pkg::*;

  localparam int LINK_QUEUES = LINKS * QUEUES;
  localparam int ERROR_LIMIT = 40;
  localparam int CLEAR_CYCLES = 140;
  localparam int CLEAR_MIN = 128;
  localparam int CORE_ACCESS_LIMIT = 60;
  localparam int ENQ_LATENCY_LIMIT = 18;
  localparam int CREDIT_LATENCY_LIMIT = 15;

  // Scoreboard allowances in clk_core cycles. A core reset has closed every
  // port RESET_REACH edges after the first edge that samples it low. An
  // enqueue or credit word older than ENQ_SETTLE or CREDIT_SETTLE has taken
  // effect in its partition. After READY_RUN cycles of deq_ready high, at most
  // IN_FLIGHT grants of one queue lie between the scheduler and the port.
  localparam int RESET_REACH = 5;
  localparam int ENQ_SETTLE = 32;
  localparam int CREDIT_SETTLE = 64;
  localparam int READY_RUN = 32;
  localparam int IN_FLIGHT = 5;
  localparam int GRANT_WORDS_HELD = 3;

  // queue modes
  localparam int UNUSED = 0;
  localparam int AMPLE = 1;
  localparam int FREE = 2;
  localparam int CAPPED = 3;
  localparam int DIRECTED = 4;

  // AHB outcomes
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int LOST = 2;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [2:0] WORD = 3'b010;

  // register kinds
  localparam int R_UNMAPPED = 0;
  localparam int R_ID = 1;
  localparam int R_CTRL = 2;
  localparam int R_STATUS = 3;
  localparam int R_OWN = 4;
  localparam int R_CONFIG = 5;
  localparam int R_TABLE = 6;
  localparam int R_CRD_DISCARD = 7;
  localparam int R_REL_DISCARD = 8;
  localparam int R_REL_OVERFLOW = 9;
  localparam int R_LINK_COUNTER = 10;
  localparam int R_BALANCE = 11;
  localparam int R_LIMIT = 12;

  // link counters, by offset
  localparam int C_ENQ = 0;
  localparam int C_DEQ = 1;
  localparam int C_ENQ_DISCARD = 2;
  localparam int C_OVERFLOW = 3;
  localparam int C_PARITY = 4;

  localparam logic [31:0] A_ID = 32'h0000;
  localparam logic [31:0] A_CTRL = 32'h0004;
  localparam logic [31:0] A_STATUS = 32'h0008;
  localparam logic [31:0] A_OWN = 32'h000C;
  localparam logic [31:0] A_CONFIG = 32'h0010;
  localparam logic [31:0] A_REL_DISCARD = 32'h00A0;
  localparam logic [31:0] A_REL_OVERFLOW = 32'h00A4;
  localparam logic [31:0] ID_VALUE = 32'h45514D01;
  localparam logic [31:0] TABLE_MASK = 32'h80000077;

  // clocks and resets
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn = 1'b0;
  real core_period = 1.111;
  real ahb_period = 2.5;
  real ahb_offset = 0.0;
  bit clocks_on = 1'b0;

  initial begin : core_clock
    real high_time;
    wait (clocks_on);
    high_time = $floor(core_period * 500.0) / 1000.0;
    forever begin
      #(core_period - high_time);
      clk_core = 1'b1;
      #(high_time);
      clk_core = 1'b0;
    end
  end

  initial begin : ahb_clock
    real high_time;
    wait (clocks_on);
    high_time = $floor(ahb_period * 500.0) / 1000.0;
    #(ahb_offset);
    forever begin
      hclk = 1'b1;
      #(high_time);
      hclk = 1'b0;
      #(ahb_period - high_time);
    end
  end

  // link ports
  logic enq_valid [LINKS] = '{default: 1'b0};
  logic [63:0] enq_desc [LINKS] = '{default: 64'd0};
  logic [6:0] enq_queue [LINKS] = '{default: 7'd0};
  logic enq_ready [LINKS];
  logic deq_valid [LINKS];
  logic [63:0] deq_desc [LINKS];
  logic [6:0] deq_queue [LINKS];
  logic deq_ready [LINKS] = '{default: 1'b0};
  logic crd_valid [LINKS] = '{default: 1'b0};
  logic [31:0] crd_word [LINKS] = '{default: 32'd0};
  logic crd_ready [LINKS];
  logic gnt_valid [LINKS];
  logic [31:0] gnt_word [LINKS];
  logic gnt_ready [LINKS] = '{default: 1'b0};

  // release events
  logic rel_valid = 1'b0;
  logic [3:0] rel_module = 4'd0;
  logic [2:0] rel_class = 3'd0;
  logic [7:0] rel_count = 8'd0;
  logic rel_ready;

  // AHB-Lite
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = 32'd0;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = WORD;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'd0;
  logic [31:0] ahb_hwdata = 32'd0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  // scan held off
  logic scan_en = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  logic [SCAN_PORTS-1:0] scan_out;

  eqm_top dut (
    .clk_core(clk_core),
    .hclk(hclk),
    .rst_core_n(rst_core_n),
    .hresetn(hresetn),
    .enq0_valid(enq_valid[0]),
    .enq0_desc(enq_desc[0]),
    .enq0_queue(enq_queue[0]),
    .enq0_ready(enq_ready[0]),
    .deq0_valid(deq_valid[0]),
    .deq0_desc(deq_desc[0]),
    .deq0_queue(deq_queue[0]),
    .deq0_ready(deq_ready[0]),
    .crd0_valid(crd_valid[0]),
    .crd0_word(crd_word[0]),
    .crd0_ready(crd_ready[0]),
    .gnt0_valid(gnt_valid[0]),
    .gnt0_word(gnt_word[0]),
    .gnt0_ready(gnt_ready[0]),
    .enq1_valid(enq_valid[1]),
    .enq1_desc(enq_desc[1]),
    .enq1_queue(enq_queue[1]),
    .enq1_ready(enq_ready[1]),
    .deq1_valid(deq_valid[1]),
    .deq1_desc(deq_desc[1]),
    .deq1_queue(deq_queue[1]),
    .deq1_ready(deq_ready[1]),
    .crd1_valid(crd_valid[1]),
    .crd1_word(crd_word[1]),
    .crd1_ready(crd_ready[1]),
    .gnt1_valid(gnt_valid[1]),
    .gnt1_word(gnt_word[1]),
    .gnt1_ready(gnt_ready[1]),
    .enq2_valid(enq_valid[2]),
    .enq2_desc(enq_desc[2]),
    .enq2_queue(enq_queue[2]),
    .enq2_ready(enq_ready[2]),
    .deq2_valid(deq_valid[2]),
    .deq2_desc(deq_desc[2]),
    .deq2_queue(deq_queue[2]),
    .deq2_ready(deq_ready[2]),
    .crd2_valid(crd_valid[2]),
    .crd2_word(crd_word[2]),
    .crd2_ready(crd_ready[2]),
    .gnt2_valid(gnt_valid[2]),
    .gnt2_word(gnt_word[2]),
    .gnt2_ready(gnt_ready[2]),
    .enq3_valid(enq_valid[3]),
    .enq3_desc(enq_desc[3]),
    .enq3_queue(enq_queue[3]),
    .enq3_ready(enq_ready[3]),
    .deq3_valid(deq_valid[3]),
    .deq3_desc(deq_desc[3]),
    .deq3_queue(deq_queue[3]),
    .deq3_ready(deq_ready[3]),
    .crd3_valid(crd_valid[3]),
    .crd3_word(crd_word[3]),
    .crd3_ready(crd_ready[3]),
    .gnt3_valid(gnt_valid[3]),
    .gnt3_word(gnt_word[3]),
    .gnt3_ready(gnt_ready[3]),
    .enq4_valid(enq_valid[4]),
    .enq4_desc(enq_desc[4]),
    .enq4_queue(enq_queue[4]),
    .enq4_ready(enq_ready[4]),
    .deq4_valid(deq_valid[4]),
    .deq4_desc(deq_desc[4]),
    .deq4_queue(deq_queue[4]),
    .deq4_ready(deq_ready[4]),
    .crd4_valid(crd_valid[4]),
    .crd4_word(crd_word[4]),
    .crd4_ready(crd_ready[4]),
    .gnt4_valid(gnt_valid[4]),
    .gnt4_word(gnt_word[4]),
    .gnt4_ready(gnt_ready[4]),
    .enq5_valid(enq_valid[5]),
    .enq5_desc(enq_desc[5]),
    .enq5_queue(enq_queue[5]),
    .enq5_ready(enq_ready[5]),
    .deq5_valid(deq_valid[5]),
    .deq5_desc(deq_desc[5]),
    .deq5_queue(deq_queue[5]),
    .deq5_ready(deq_ready[5]),
    .crd5_valid(crd_valid[5]),
    .crd5_word(crd_word[5]),
    .crd5_ready(crd_ready[5]),
    .gnt5_valid(gnt_valid[5]),
    .gnt5_word(gnt_word[5]),
    .gnt5_ready(gnt_ready[5]),
    .enq6_valid(enq_valid[6]),
    .enq6_desc(enq_desc[6]),
    .enq6_queue(enq_queue[6]),
    .enq6_ready(enq_ready[6]),
    .deq6_valid(deq_valid[6]),
    .deq6_desc(deq_desc[6]),
    .deq6_queue(deq_queue[6]),
    .deq6_ready(deq_ready[6]),
    .crd6_valid(crd_valid[6]),
    .crd6_word(crd_word[6]),
    .crd6_ready(crd_ready[6]),
    .gnt6_valid(gnt_valid[6]),
    .gnt6_word(gnt_word[6]),
    .gnt6_ready(gnt_ready[6]),
    .enq7_valid(enq_valid[7]),
    .enq7_desc(enq_desc[7]),
    .enq7_queue(enq_queue[7]),
    .enq7_ready(enq_ready[7]),
    .deq7_valid(deq_valid[7]),
    .deq7_desc(deq_desc[7]),
    .deq7_queue(deq_queue[7]),
    .deq7_ready(deq_ready[7]),
    .crd7_valid(crd_valid[7]),
    .crd7_word(crd_word[7]),
    .crd7_ready(crd_ready[7]),
    .gnt7_valid(gnt_valid[7]),
    .gnt7_word(gnt_word[7]),
    .gnt7_ready(gnt_ready[7]),
    .rel_valid(rel_valid),
    .rel_module(rel_module),
    .rel_class(rel_class),
    .rel_count(rel_count),
    .rel_ready(rel_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  longint cyc = 0;
  longint hcyc = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cyc, message);
  endfunction

  function automatic void note(input string message);
    $display("%0.1f ns %s: %s", $realtime, test_name, message);
  endfunction

  // xorshift generator, seeded from +seed
  logic [63:0] rng_state = 64'h9E3779B97F4A7C15;

  function automatic logic [31:0] rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic int below(input int n);
    if (n <= 1)
      return 0;
    return int'(rnd() % 32'(n));
  endfunction

  function automatic int span(input int low, input int high);
    return low + below(high - low + 1);
  endfunction

  function automatic bit chance(input int percent);
    return below(100) < percent;
  endfunction

  // software view of the configuration
  logic [3:0] own_module = 4'd0;
  bit table_valid [16] = '{default: 1'b0};
  logic [2:0] table_link [16] = '{default: 3'd0};
  logic [2:0] table_peer [16] = '{default: 3'd0};
  bit core_enable = 1'b0;

  // configuration that start_up writes
  logic [3:0] setup_own = 4'd0;
  bit setup_valid [16] = '{default: 1'b0};
  logic [2:0] setup_link [16] = '{default: 3'd0};
  logic [2:0] setup_peer [16] = '{default: 3'd0};
  int setup_limit [LINK_QUEUES] = '{default: 0};
  int qmode [LINK_QUEUES] = '{default: UNUSED};
  int ample_list [LINKS][$];
  int free_list [LINKS][$];
  int capped_list [LINKS][$];

  // scoreboard, indexed link*QUEUES + queue
  logic [63:0] fifo_desc [LINK_QUEUES][$];
  longint fifo_time [LINK_QUEUES][$];
  int waiting_cost [LINK_QUEUES] = '{default: 0};
  int balance [LINK_QUEUES] = '{default: 0};
  int limit [LINK_QUEUES] = '{default: 0};
  int base [LINK_QUEUES] = '{default: 0};
  int credit_sum [LINK_QUEUES] = '{default: 0};
  bit exact [LINK_QUEUES] = '{default: 1'b1};
  longint recent_time [LINK_QUEUES][$];
  int recent_amount [LINK_QUEUES][$];
  bit recent_clipped [LINK_QUEUES][$];
  int outstanding [LINK_QUEUES] = '{default: 0};
  int skip [LINK_QUEUES] = '{default: 0};
  bit write_pending [LINK_QUEUES] = '{default: 1'b0};
  int write_value [LINK_QUEUES] = '{default: 0};
  int held [LINKS] = '{default: 0};

  // counters as software expects them
  longint enq_count [LINKS] = '{default: 0};
  longint deq_count [LINKS] = '{default: 0};
  longint enq_discard [LINKS] = '{default: 0};
  longint overflow_low [LINKS] = '{default: 0};
  longint overflow_high [LINKS] = '{default: 0};
  longint crd_discard [LINKS] = '{default: 0};
  longint rel_discard = 0;
  longint rel_overflow_high = 0;
  longint released [16][CLASSES] = '{default: '{default: 0}};
  longint granted [16][CLASSES] = '{default: '{default: 0}};
  longint loss_max [16][CLASSES] = '{default: '{default: 0}};
  longint loss_min [16][CLASSES] = '{default: '{default: 0}};

  // transfer statistics since the start
  longint enq_transfers [LINKS] = '{default: 0};
  longint deq_transfers [LINKS] = '{default: 0};
  longint crd_transfers [LINKS] = '{default: 0};
  longint gnt_transfers [LINKS] = '{default: 0};
  longint rel_transfers = 0;
  longint deq_ready_run [LINKS] = '{default: 0};

  // credit acceptance times of one queue
  longint watch_times [$];
  int watch_queue = -1;

  // dequeue order of each link, kept while order_logging is set
  int order_log [LINKS][$];
  bit order_logging = 1'b0;

  // latency probes
  int probe_queue = -1;
  longint probe_start = -1;
  longint probe_latency = -1;
  bit probe_from_credit = 1'b0;
  int worst_enq_latency = 0;
  int worst_crd_latency = 0;
  int worst_core_access = 0;
  longint schedule_checked = 0;
  longint rival_seen = 0;
  longint lower_seen = 0;

  // traffic controls
  typedef struct packed {
    logic [6:0] queue;
    logic [63:0] desc;
  } enq_item_t;

  typedef struct packed {
    logic [31:0] word;
    logic counted;
    logic [9:0] target;
    logic [11:0] amount;
  } crd_item_t;

  typedef struct packed {
    logic [3:0] module_id;
    logic [2:0] class_id;
    logic [7:0] count;
  } rel_item_t;

  enq_item_t enq_items [LINKS][$];
  crd_item_t crd_items [LINKS][$];
  rel_item_t rel_items [$];
  crd_item_t crd_current [LINKS];

  bit enq_auto [LINKS] = '{default: 1'b0};
  int enq_pct [LINKS] = '{default: 100};
  int ample_pct = 60;
  int missing_pct = 0;
  int cost_max = 255;
  int deq_ready_pct [LINKS] = '{default: 100};
  longint deq_stall_until [LINKS] = '{default: 0};
  int deq_stall_rate = 0;
  bit crd_auto [LINKS] = '{default: 1'b0};
  int crd_pct [LINKS] = '{default: 50};
  int crd_target [LINKS] = '{default: -1};
  int crd_bad_pct = 0;
  int crd_capped_pct = 0;
  int crd_free_pct = 0;
  int credit_target = 4000;
  bit credit_tight = 1'b0;
  bit credit_drain = 1'b0;
  int gnt_ready_pct [LINKS] = '{default: 100};
  longint gnt_stall_until [LINKS] = '{default: 0};
  int gnt_stall_rate = 0;
  bit rel_auto = 1'b0;
  int rel_pct = 30;
  int rel_invalid_pct = 0;
  int rel_skip_link = -1;
  bit rel_hold [16] = '{default: 1'b0};
  bit gnt_steady [LINKS] = '{default: 1'b0};

  // reset tracking
  longint core_fall_cyc = 0;
  longint core_rise_cyc = 0;
  int core_low_edges = 0;
  bit enable_issued = 1'b0;
  longint enable_done_cyc = -1;
  real core_fall_ns [$];
  real core_calm_ns [$];
  real core_rise_ns = 0.0;
  real ahb_rise_ns = 0.0;
  int ahb_low_edges = 0;
  longint ahb_rise_hcyc = 0;

  always @(negedge rst_core_n) begin
    core_fall_ns.push_back($realtime);
    core_calm_ns.push_back(1.0e12);
  end

  always @(posedge rst_core_n) begin
    core_rise_ns = $realtime;
    if (core_calm_ns.size() > 0)
      core_calm_ns[core_calm_ns.size() - 1] = $realtime + (CLEAR_CYCLES + 20) * core_period;
  end

  // an access that overlaps a core reset or the RAM clear after it
  function automatic bit core_disturbed(input real start_ns, input real end_ns);
    for (int k = 0; k < core_fall_ns.size(); k++)
      if (end_ns >= core_fall_ns[k] && start_ns <= core_calm_ns[k])
        return 1'b1;
    return 1'b0;
  endfunction

  // transfers that the core reset may still destroy
  function automatic bit core_window();
    return !rst_core_n || (cyc - core_fall_cyc) <= RESET_REACH;
  endfunction

  // words and descriptors
  function automatic logic [31:0] make_word(input logic [3:0] dest, input logic [3:0] source, input logic [2:0] link,
                                            input logic [2:0] class_id, input logic [11:0] amount);
    logic [31:0] word;
    word = {dest, source, link, class_id, amount, 5'd0, 1'b0};
    word[0] = ^word[31:1];
    return word;
  endfunction

  function automatic logic [63:0] make_desc(input int cost);
    return {8'(cost), 24'(rnd()), rnd()};
  endfunction

  function automatic int lq_of(input int link, input int queue);
    return link * QUEUES + queue;
  endfunction

  function automatic string queue_name(input int lq);
    return $sformatf("link %0d queue %0d (module %0d class %0d)", lq / QUEUES, lq % QUEUES, (lq % QUEUES) / CLASSES,
                     (lq % QUEUES) % CLASSES);
  endfunction

  // scoreboard
  function automatic int recent_sum(input int lq);
    int sum;
    while (recent_time[lq].size() > 0 && recent_time[lq][0] < cyc - CREDIT_SETTLE) begin
      void'(recent_time[lq].pop_front());
      void'(recent_amount[lq].pop_front());
      void'(recent_clipped[lq].pop_front());
    end
    sum = 0;
    foreach (recent_amount[lq][k])
      sum += recent_amount[lq][k];
    return sum;
  endfunction

  function automatic bit has_costly(input int lq);
    foreach (fifo_desc[lq][k])
      if (fifo_desc[lq][k][COST_MSB:COST_LSB] != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void apply_write(input int lq);
    balance[lq] = write_value[lq];
    base[lq] = write_value[lq];
    credit_sum[lq] = 0;
    recent_time[lq].delete();
    recent_amount[lq].delete();
    recent_clipped[lq].delete();
    write_pending[lq] = 1'b0;
  endfunction

  function automatic void sb_enqueue(input int link, input logic [6:0] queue, input logic [63:0] desc);
    int lq;
    if (int'(queue) >= QUEUES_USED) begin
      enq_discard[link]++;
      return;
    end
    enq_count[link]++;
    lq = lq_of(link, queue);
    fifo_desc[lq].push_back(desc);
    fifo_time[lq].push_back(cyc);
    waiting_cost[lq] += int'(desc[COST_MSB:COST_LSB]);
    held[link]++;
    if (lq == probe_queue && !probe_from_credit)
      probe_start = cyc;
  endfunction

  // queue eligible for the whole allowance window
  function automatic bit surely_eligible(input int lq);
    int need;
    if (fifo_desc[lq].size() < IN_FLIGHT || !exact[lq] || write_pending[lq])
      return 1'b0;
    if (cyc - fifo_time[lq][IN_FLIGHT - 1] < ENQ_SETTLE)
      return 1'b0;
    need = 0;
    for (int k = 0; k < IN_FLIGHT; k++)
      need += int'(fifo_desc[lq][k][COST_MSB:COST_LSB]);
    if (need == 0)
      return 1'b1;
    return balance[lq] - recent_sum(lq) >= need;
  endfunction

  function automatic void check_schedule(input int link, input int queue);
    int served_class;
    int served_module;
    int other;
    if (deq_ready_run[link] < READY_RUN)
      return;
    schedule_checked++;
    served_class = queue % CLASSES;
    served_module = queue / CLASSES;
    for (int q = 0; q < QUEUES_USED; q++)
      if (q % CLASSES < served_class && surely_eligible(lq_of(link, q))) begin
        lower_seen++;
        break;
      end
    for (int c = served_class + 1; c < CLASSES; c++)
      for (int m = 0; m < MODULES; m++)
        if (surely_eligible(lq_of(link, m * CLASSES + c)))
          fail($sformatf("link %0d served class %0d while %s was eligible", link, served_class,
                         queue_name(lq_of(link, m * CLASSES + c))));
    for (int m = 0; m < MODULES; m++) begin
      if (m == served_module)
        continue;
      other = lq_of(link, m * CLASSES + served_class);
      if (surely_eligible(other)) begin
        rival_seen++;
        skip[other]++;
        if (skip[other] == MODULES + 1)
          fail($sformatf("%s passed over %0d times in its class", queue_name(other), skip[other]));
      end else begin
        skip[other] = 0;
      end
    end
    skip[lq_of(link, queue)] = 0;
  endfunction

  function automatic void sb_dequeue(input int link, input logic [6:0] queue, input logic [63:0] desc);
    int lq;
    int cost;
    int found;
    deq_count[link]++;
    lq = lq_of(link, queue);
    if (int'(queue) >= QUEUES_USED) begin
      fail($sformatf("link %0d dequeued from queue %0d, which does not exist", link, queue));
      return;
    end
    if (fifo_desc[lq].size() == 0) begin
      fail($sformatf("%s dequeued %h, which was never enqueued there or was already dequeued", queue_name(lq), desc));
      return;
    end
    if (fifo_desc[lq][0] != desc) begin
      found = -1;
      foreach (fifo_desc[lq][k])
        if (found < 0 && fifo_desc[lq][k] == desc)
          found = k;
      if (found < 0) begin
        fail($sformatf("%s dequeued %h, expected %h at the head", queue_name(lq), desc, fifo_desc[lq][0]));
        return;
      end
      fail($sformatf("%s dequeued %h out of order, %0d entries behind the head", queue_name(lq), desc, found));
      fifo_desc[lq].delete(found);
      fifo_time[lq].delete(found);
    end else begin
      void'(fifo_desc[lq].pop_front());
      void'(fifo_time[lq].pop_front());
    end
    held[link]--;
    cost = int'(desc[COST_MSB:COST_LSB]);
    waiting_cost[lq] -= cost;
    if (write_pending[lq])
      apply_write(lq);
    if (cost != 0) begin
      if (exact[lq] && balance[lq] < cost)
        fail($sformatf("%s dequeued a descriptor of cost %0d with a balance of at most %0d", queue_name(lq), cost,
                       balance[lq]));
      balance[lq] -= cost;
      base[lq] -= cost;
      if (balance[lq] < 0) begin
        balance[lq] = 0;
        exact[lq] = 1'b0;
      end
    end
    if (lq == probe_queue && probe_start >= 0) begin
      probe_latency = cyc - probe_start;
      probe_start = -1;
    end
    check_schedule(link, int'(queue));
    if (order_logging)
      order_log[link].push_back(int'(queue));
  endfunction

  // The partition may take credit words of one queue from different ports in
  // another order than the ports accepted them. An update clips for certain
  // when even the credit settled before it leaves no room, and a recent update
  // that fitted may have clipped instead once this one clips.
  function automatic void apply_credit(input int lq, input int amount);
    int link;
    int low;
    bit clipped;
    link = lq / QUEUES;
    if (amount == 0)
      return;
    clipped = balance[lq] + amount > limit[lq];
    if (clipped)
      void'(recent_sum(lq));
    if (clipped)
      foreach (recent_clipped[lq][k])
        if (!recent_clipped[lq][k]) begin
          recent_clipped[lq][k] = 1'b1;
          overflow_high[link]++;
        end
    if (!clipped) begin
      balance[lq] += amount;
    end else begin
      // lowest balance the partition can hold when it applies this update
      low = 0;
      if (exact[lq] && !has_costly(lq)) begin
        low = base[lq] + credit_sum[lq] - recent_sum(lq);
        if (low > limit[lq])
          low = limit[lq];
      end
      if (low + amount > limit[lq])
        overflow_low[link]++;
      overflow_high[link]++;
      balance[lq] = limit[lq];
      if (has_costly(lq) && exact[lq]) begin
        exact[lq] = 1'b0;
        note($sformatf("%s clipped at its limit with descriptors waiting; its balance is no longer tracked", queue_name(lq)));
      end
    end
    credit_sum[lq] += amount;
    recent_time[lq].push_back(cyc);
    recent_amount[lq].push_back(amount);
    recent_clipped[lq].push_back(clipped);
  endfunction

  function automatic void sb_credit(input int port, input logic [31:0] word);
    int lq;
    if ((^word) != 1'b0 || word[5:1] != 5'd0 || word[31:28] != own_module || int'(word[27:24]) >= MODULES) begin
      crd_discard[port]++;
      return;
    end
    lq = lq_of(int'(word[23:21]), int'({word[27:24], word[20:18]}));
    apply_credit(lq, int'(word[17:6]));
    if (lq == watch_queue)
      watch_times.push_back(cyc);
    if (lq == probe_queue && probe_from_credit)
      probe_start = cyc;
  endfunction

  // Table entries that the grant words of each module may carry while its
  // MODULE_TABLE entry is rewritten. An entry is open from the issue of its
  // write until another write to the module completes, and then keeps at most
  // OLD_WORDS words, the words that its link formed before the change.
  localparam int OLD_WORDS = 5;
  bit remap_on = 1'b0;
  logic [2:0] entry_link [16][$];
  logic [2:0] entry_peer [16][$];
  int entry_left [16][$];
  longint old_words = 0;
  longint new_words = 0;

  function automatic string entry_list(input int m);
    string text;
    text = "";
    foreach (entry_link[m][k])
      text = {text, $sformatf(" (LINK %0d, PEER_LINK %0d, %s)", entry_link[m][k], entry_peer[m][k],
                              entry_left[m][k] < 0 ? "open" : $sformatf("%0d words left", entry_left[m][k]))};
    return text;
  endfunction

  // prefer an open entry, then one with words left
  function automatic int entry_rank(input int left);
    return left < 0 ? 2 : (left > 0 ? 1 : 0);
  endfunction

  function automatic void remap_grant(input int port, input logic [31:0] word);
    int dest;
    int found;
    dest = int'(word[31:28]);
    found = -1;
    foreach (entry_link[dest][k])
      if (int'(entry_link[dest][k]) == port && entry_peer[dest][k] == word[23:21])
        if (found < 0 || entry_rank(entry_left[dest][k]) > entry_rank(entry_left[dest][found]))
          found = k;
    if (found < 0) begin
      fail($sformatf("grant word %h for module %0d on gnt%0d carries link %0d, a pair that no table entry of the module held:%s",
                     word, dest, port, word[23:21], entry_list(dest)));
    end else if (entry_left[dest][found] == 0) begin
      fail($sformatf("grant word %h for module %0d on gnt%0d carries link %0d of a replaced entry whose words had all left:%s",
                     word, dest, port, word[23:21], entry_list(dest)));
    end else if (entry_left[dest][found] > 0) begin
      entry_left[dest][found]--;
      old_words++;
    end else begin
      new_words++;
    end
  endfunction

  function automatic void sb_grant(input int port, input logic [31:0] word);
    int dest;
    int class_id;
    int amount;
    dest = int'(word[31:28]);
    class_id = int'(word[20:18]);
    amount = int'(word[17:6]);
    if ((^word) != 1'b0)
      fail($sformatf("grant word %h on gnt%0d has odd parity", word, port));
    if (word[5:1] != 5'd0)
      fail($sformatf("grant word %h on gnt%0d has reserved bits set", word, port));
    if (word[27:24] != own_module)
      fail($sformatf("grant word %h on gnt%0d has source %0d, OWN_MODULE is %0d", word, port, word[27:24], own_module));
    if (remap_on) begin
      remap_grant(port, word);
    end else if (!table_valid[dest]) begin
      fail($sformatf("grant word %h on gnt%0d is for module %0d, whose table entry is not valid", word, port, dest));
    end else begin
      if (int'(table_link[dest]) != port)
        fail($sformatf("grant word %h for module %0d left on gnt%0d, its table entry names link %0d", word, dest, port,
                       table_link[dest]));
      if (word[23:21] != table_peer[dest])
        fail($sformatf("grant word %h for module %0d carries link %0d, PEER_LINK is %0d", word, dest, word[23:21],
                       table_peer[dest]));
    end
    if (amount == 0)
      fail($sformatf("grant word %h on gnt%0d has an amount of 0", word, port));
    granted[dest][class_id] += amount;
    if (granted[dest][class_id] > released[dest][class_id])
      fail($sformatf("module %0d class %0d: %0d buffers granted, only %0d released", dest, class_id,
                     granted[dest][class_id], released[dest][class_id]));
  endfunction

  // The pending count in the block is at most released - granted, since
  // grants leave the port after their drain. It is at least that less what
  // saturation lost and the words drained but still held, and it never exceeds
  // 65,535, which bounds the loss from below.
  function automatic void sb_release(input int module_id, input int class_id, input int count);
    longint pending;
    longint lost;
    if (module_id >= MODULES || !table_valid[module_id]) begin
      rel_discard++;
      return;
    end
    pending = released[module_id][class_id] - granted[module_id][class_id];
    if (pending + count > 65535) begin
      rel_overflow_high++;
      loss_max[module_id][class_id] += count;
    end
    released[module_id][class_id] += count;
    lost = released[module_id][class_id] - granted[module_id][class_id] - GRANT_WORDS_HELD * 4095 - 65535;
    if (lost > loss_min[module_id][class_id])
      loss_min[module_id][class_id] = lost;
  endfunction

  // saturating events that the losses prove, each losing at most 255
  function automatic longint rel_overflow_proven();
    longint sum;
    sum = 0;
    for (int m = 0; m < 16; m++)
      for (int c = 0; c < CLASSES; c++)
        sum += (loss_min[m][c] + 254) / 255;
    return sum;
  endfunction

  // recount generated credit still at the ports
  function automatic void recount_outstanding();
    for (int lq = 0; lq < LINK_QUEUES; lq++)
      outstanding[lq] = 0;
    for (int port = 0; port < LINKS; port++) begin
      if (crd_valid[port] && crd_current[port].counted)
        outstanding[crd_current[port].target] += int'(crd_current[port].amount);
      foreach (crd_items[port][k])
        if (crd_items[port][k].counted)
          outstanding[crd_items[port][k].target] += int'(crd_items[port][k].amount);
    end
  endfunction

  // clear the model with the core reset
  function automatic void core_reset_model();
    for (int lq = 0; lq < LINK_QUEUES; lq++) begin
      fifo_desc[lq].delete();
      fifo_time[lq].delete();
      recent_time[lq].delete();
      recent_amount[lq].delete();
      recent_clipped[lq].delete();
      waiting_cost[lq] = 0;
      balance[lq] = 0;
      limit[lq] = 0;
      base[lq] = 0;
      credit_sum[lq] = 0;
      exact[lq] = 1'b1;
      skip[lq] = 0;
      write_pending[lq] = 1'b0;
    end
    for (int link = 0; link < LINKS; link++) begin
      held[link] = 0;
      enq_count[link] = 0;
      deq_count[link] = 0;
      enq_discard[link] = 0;
      overflow_low[link] = 0;
      overflow_high[link] = 0;
      crd_discard[link] = 0;
    end
    for (int m = 0; m < 16; m++) begin
      table_valid[m] = 1'b0;
      table_link[m] = 3'd0;
      table_peer[m] = 3'd0;
      for (int c = 0; c < CLASSES; c++) begin
        released[m][c] = 0;
        granted[m][c] = 0;
        loss_max[m][c] = 0;
        loss_min[m][c] = 0;
      end
    end
    rel_discard = 0;
    rel_overflow_high = 0;
    own_module = 4'd0;
    core_enable = 1'b0;
    enable_issued = 1'b0;
    enable_done_cyc = -1;
    probe_start = -1;
    recount_outstanding();
  endfunction

  // generators
  function automatic void gen_enqueue(input int link);
    enq_item_t item;
    int queue;
    int cost;
    if (QUEUES_USED < QUEUES && missing_pct > 0 && chance(missing_pct)) begin
      queue = span(QUEUES_USED, QUEUES - 1);
      cost = below(256);
    end else if (ample_list[link].size() > 0 && (free_list[link].size() == 0 || chance(ample_pct))) begin
      queue = ample_list[link][below(ample_list[link].size())];
      cost = chance(10) ? 0 : span(1, cost_max);
    end else if (free_list[link].size() > 0) begin
      queue = free_list[link][below(free_list[link].size())];
      cost = 0;
    end else begin
      return;
    end
    item.queue = 7'(queue);
    item.desc = make_desc(cost);
    enq_items[link].push_back(item);
  endfunction

  function automatic logic [31:0] bad_word(input logic [31:0] good);
    logic [31:0] word;
    int kind;
    int position;
    kind = below(MODULES < 16 ? 4 : 3);
    position = below(32);
    word = good;
    case (kind)
      0: word[position] = !word[position];
      1: begin
        word[1 + position % 5] = 1'b1;
        word[0] = 1'b0;
        word[0] = ^word;
      end
      2: begin
        word[31:28] = own_module ^ 4'(span(1, 15));
        word[0] = 1'b0;
        word[0] = ^word;
      end
      default: begin
        word[27:24] = 4'(span(MODULES, 15));
        word[0] = 1'b0;
        word[0] = ^word;
      end
    endcase
    return word;
  endfunction

  function automatic void push_credit(input int port, input int lq, input int amount, input bit counted);
    crd_item_t item;
    int queue;
    queue = lq % QUEUES;
    item.word = make_word(own_module, 4'(queue / CLASSES), 3'(lq / QUEUES), 3'(queue % CLASSES), 12'(amount));
    item.counted = counted;
    item.target = 10'(lq);
    item.amount = 12'(amount);
    if (counted)
      outstanding[lq] += amount;
    crd_items[port].push_back(item);
  endfunction

  function automatic void gen_credit(input int port);
    int link;
    int lq;
    int roll;
    int want;
    int need;
    crd_item_t item;
    link = crd_target[port] >= 0 ? crd_target[port] : below(LINKS);
    if (!credit_drain && crd_bad_pct > 0 && chance(crd_bad_pct)) begin
      item.word = bad_word(make_word(own_module, 4'(below(MODULES)), 3'(link), 3'(below(CLASSES)), 12'(span(1, 4095))));
      item.counted = 1'b0;
      item.target = 10'd0;
      item.amount = 12'd0;
      crd_items[port].push_back(item);
      return;
    end
    roll = below(100);
    if (!credit_drain && roll < crd_capped_pct && capped_list[link].size() > 0) begin
      push_credit(port, lq_of(link, capped_list[link][below(capped_list[link].size())]), below(4096), 1'b0);
      return;
    end
    if (!credit_drain && roll < crd_capped_pct + crd_free_pct && free_list[link].size() > 0) begin
      push_credit(port, lq_of(link, free_list[link][below(free_list[link].size())]), span(1, 4095), 1'b0);
      return;
    end
    // keep ample queues near their target, clear of the limit
    for (int attempt = 0; attempt < 4; attempt++) begin
      if (crd_target[port] < 0)
        link = below(LINKS);
      if (ample_list[link].size() == 0)
        continue;
      lq = lq_of(link, ample_list[link][below(ample_list[link].size())]);
      if (!exact[lq] || write_pending[lq])
        continue;
      want = credit_target;
      if (credit_tight || credit_drain)
        want = waiting_cost[lq] < credit_target ? waiting_cost[lq] : credit_target;
      need = want - balance[lq] - outstanding[lq];
      if (need <= 0)
        continue;
      need = need < 4095 ? need : 4095;
      need = span(1, need);
      if (balance[lq] + outstanding[lq] + need > limit[lq] - 256)
        continue;
      push_credit(port, lq, need, 1'b1);
      return;
    end
  endfunction

  function automatic void gen_release();
    rel_item_t item;
    int module_id;
    int tries;
    if (rel_invalid_pct > 0 && chance(rel_invalid_pct)) begin
      module_id = below(16);
      tries = 0;
      while (module_id < MODULES && setup_valid[module_id] && tries < 32) begin
        module_id = below(16);
        tries++;
      end
    end else begin
      module_id = below(16);
      tries = 0;
      while ((module_id >= MODULES || !setup_valid[module_id] || int'(setup_link[module_id]) == rel_skip_link) && tries < 64) begin
        module_id = below(16);
        tries++;
      end
      if (tries >= 64)
        return;
    end
    if (rel_hold[module_id])
      return;
    item.module_id = 4'(module_id);
    item.class_id = 3'(below(CLASSES));
    item.count = chance(5) ? 8'd0 : 8'(span(1, 255));
    rel_items.push_back(item);
  endfunction

  // core clock side
  logic deq_held_valid [LINKS] = '{default: 1'b0};
  logic [63:0] deq_held_desc [LINKS] = '{default: 64'd0};
  logic [6:0] deq_held_queue [LINKS] = '{default: 7'd0};
  logic gnt_held_valid [LINKS] = '{default: 1'b0};
  logic [31:0] gnt_held_word [LINKS] = '{default: 32'd0};
  bit bench_running = 1'b0;
  bit reset_acted = 1'b0;
  bit held_counted = 1'b0;

  task automatic port_checks();
    bit reached;
    bit clearing;
    bit closed;
    reached = reset_acted && (cyc - core_fall_cyc) >= RESET_REACH;
    clearing = reached && rst_core_n && core_rise_cyc > core_fall_cyc && (cyc - core_rise_cyc) < CLEAR_MIN;
    closed = reached && !enable_issued;
    for (int link = 0; link < LINKS; link++) begin
      if (((reached && !rst_core_n) || clearing) && enq_ready[link])
        fail($sformatf("enq%0d_ready is high during the core reset or the RAM clear", link));
      if (closed && crd_ready[link])
        fail($sformatf("crd%0d_ready is high before CTRL.CORE_ENABLE is set", link));
      if (reached && !rst_core_n && deq_valid[link])
        fail($sformatf("deq%0d_valid is high during the core reset", link));
      if (reached && !rst_core_n && gnt_valid[link])
        fail($sformatf("gnt%0d_valid is high during the core reset", link));
      if (!core_window() && reset_acted && held_counted) begin
        if (deq_held_valid[link] && !(deq_valid[link] && deq_desc[link] == deq_held_desc[link] &&
                                       deq_queue[link] == deq_held_queue[link]))
          fail($sformatf("deq%0d dropped or changed its descriptor before deq%0d_ready", link, link));
        if (gnt_held_valid[link] && !(gnt_valid[link] && gnt_word[link] == gnt_held_word[link]))
          fail($sformatf("gnt%0d dropped or changed its word before gnt%0d_ready", link, link));
      end
    end
    if (closed && rel_ready)
      fail("rel_ready is high before CTRL.CORE_ENABLE is set");
    if (!core_window() && core_enable && enable_done_cyc >= 0 && cyc >= enable_done_cyc + 4 && !rel_ready)
      fail("rel_ready is low while CTRL.CORE_ENABLE is set");
  endtask

  task automatic take_transfers();
    bit counted;
    counted = !core_window() && reset_acted;
    for (int link = 0; link < LINKS; link++) begin
      if (enq_valid[link] && enq_ready[link] && counted) begin
        enq_transfers[link]++;
        sb_enqueue(link, enq_queue[link], enq_desc[link]);
      end
      if (deq_valid[link] && deq_ready[link] && counted) begin
        deq_transfers[link]++;
        sb_dequeue(link, deq_queue[link], deq_desc[link]);
      end
      if (crd_valid[link] && crd_ready[link]) begin
        if (crd_current[link].counted)
          outstanding[crd_current[link].target] -= int'(crd_current[link].amount);
        if (counted) begin
          crd_transfers[link]++;
          sb_credit(link, crd_word[link]);
        end
      end
      if (gnt_valid[link] && gnt_ready[link] && counted) begin
        gnt_transfers[link]++;
        sb_grant(link, gnt_word[link]);
      end
      deq_held_valid[link] = deq_valid[link] && !deq_ready[link];
      deq_held_desc[link] = deq_desc[link];
      deq_held_queue[link] = deq_queue[link];
      gnt_held_valid[link] = gnt_valid[link] && !gnt_ready[link];
      gnt_held_word[link] = gnt_word[link];
      deq_ready_run[link] = deq_ready[link] ? deq_ready_run[link] + 1 : 0;
    end
    if (rel_valid && rel_ready && counted) begin
      rel_transfers++;
      sb_release(int'(rel_module), int'(rel_class), int'(rel_count));
    end
    held_counted = counted;
  endtask

  task automatic drive_ports();
    enq_item_t enq_item;
    rel_item_t rel_item;
    for (int link = 0; link < LINKS; link++) begin
      // enqueue
      if (!enq_valid[link] || enq_ready[link]) begin
        if (enq_auto[link] && enq_items[link].size() == 0 && chance(enq_pct[link]))
          gen_enqueue(link);
        if (enq_items[link].size() > 0) begin
          enq_item = enq_items[link].pop_front();
          enq_valid[link] <= 1'b1;
          enq_queue[link] <= enq_item.queue;
          enq_desc[link] <= enq_item.desc;
        end else begin
          enq_valid[link] <= 1'b0;
          enq_queue[link] <= 7'(rnd());
          enq_desc[link] <= {rnd(), rnd()};
        end
      end

      // dequeue sink
      if (deq_stall_rate > 0 && cyc >= deq_stall_until[link] && below(10000) < deq_stall_rate)
        deq_stall_until[link] = cyc + span(100, 300);
      deq_ready[link] <= cyc >= deq_stall_until[link] && chance(deq_ready_pct[link]);

      // credit return
      if (!crd_valid[link] || crd_ready[link]) begin
        if (crd_auto[link] && crd_items[link].size() == 0 && chance(crd_pct[link]))
          gen_credit(link);
        if (crd_items[link].size() > 0) begin
          crd_current[link] = crd_items[link].pop_front();
          crd_valid[link] <= 1'b1;
          crd_word[link] <= crd_current[link].word;
        end else begin
          crd_current[link] = '0;
          crd_valid[link] <= 1'b0;
          crd_word[link] <= rnd();
        end
      end

      // grant sink
      if (gnt_stall_rate > 0 && cyc >= gnt_stall_until[link] && below(10000) < gnt_stall_rate)
        gnt_stall_until[link] = cyc + span(100, 400);
      gnt_ready[link] <= (cyc >= gnt_stall_until[link] && chance(gnt_ready_pct[link])) || gnt_steady[link];
    end

    // release events
    if (!rel_valid || rel_ready) begin
      if (rel_auto && rel_items.size() == 0 && chance(rel_pct))
        gen_release();
      if (rel_items.size() > 0) begin
        rel_item = rel_items.pop_front();
        rel_valid <= 1'b1;
        rel_module <= rel_item.module_id;
        rel_class <= rel_item.class_id;
        rel_count <= rel_item.count;
      end else begin
        rel_valid <= 1'b0;
      end
    end
  endtask

  always @(posedge clk_core) begin
    cyc++;
    if (!rst_core_n) begin
      core_low_edges++;
      if (core_low_edges == 1) begin
        core_fall_cyc = cyc;
        core_reset_model();
      end
      if (core_low_edges >= 4)
        reset_acted = 1'b1;
    end else if (core_low_edges > 0) begin
      core_low_edges = 0;
      core_rise_cyc = cyc;
    end
    if (bench_running) begin
      port_checks();
      take_transfers();
      drive_ports();
    end
  end

  // AHB-Lite master
  typedef struct packed {
    logic [31:0] addr;
    logic [31:0] wdata;
    logic [2:0] size;
    logic [1:0] trans;
    logic write;
    logic sel;
    logic lenient;
    logic [15:0] tag;
  } ahb_request_t;

  ahb_request_t ahb_requests [$];
  int ahb_issued = 0;
  int ahb_completed = 0;
  logic [31:0] result_data [256];
  int result_resp [256];
  int result_cycles [256];
  real result_end [256];

  ahb_request_t address_phase = '0;
  bit address_busy = 1'b0;
  ahb_request_t data_phase = '0;
  bit data_busy = 1'b0;
  int data_cycles = 0;
  real data_start = 0.0;
  bit error_first = 1'b0;
  bit ahb_ignore_reset = 1'b0;
  int other_ready_pct = 100;
  int other_slave_pct = 0;
  logic route_dut = 1'b0;
  logic route_other = 1'b0;
  logic other_ready = 1'b1;

  assign ahb_hready = route_dut ? ahb_hreadyout : (route_other ? other_ready : 1'b1);

  function automatic int decode(input logic [31:0] address, output int index, output int sub);
    logic [15:0] a;
    a = address[15:0];
    index = 0;
    sub = 0;
    if (a[1:0] != 2'd0)
      return R_UNMAPPED;
    if (a == 16'h0000)
      return R_ID;
    if (a == 16'h0004)
      return R_CTRL;
    if (a == 16'h0008)
      return R_STATUS;
    if (a == 16'h000C)
      return R_OWN;
    if (a == 16'h0010)
      return R_CONFIG;
    if (a >= 16'h0040 && a < 16'h0080) begin
      index = int'(a - 16'h0040) >> 2;
      return R_TABLE;
    end
    if (a >= 16'h0080 && a < 16'h00A0) begin
      index = int'(a - 16'h0080) >> 2;
      return R_CRD_DISCARD;
    end
    if (a == 16'h00A0)
      return R_REL_DISCARD;
    if (a == 16'h00A4)
      return R_REL_OVERFLOW;
    if (a >= 16'h0100 && a < 16'h0200) begin
      index = int'(a - 16'h0100) >> 5;
      sub = int'(a[4:0]) >> 2;
      return sub <= C_PARITY ? R_LINK_COUNTER : R_UNMAPPED;
    end
    if (a >= 16'h1000 && a < 16'h3000) begin
      index = int'(a - 16'h1000) >> 10;
      sub = int'(a[9:3]);
      return a[2] ? R_LIMIT : R_BALANCE;
    end
    return R_UNMAPPED;
  endfunction

  function automatic bit hclk_register(input int kind);
    return kind == R_ID || kind == R_STATUS || kind == R_CONFIG;
  endfunction

  function automatic logic [31:0] a_table(input int m);
    return 32'h0040 + 32'(4 * m);
  endfunction

  function automatic logic [31:0] a_crd_discard(input int port);
    return 32'h0080 + 32'(4 * port);
  endfunction

  function automatic logic [31:0] a_counter(input int link, input int which);
    return 32'h0100 + 32'(32 * link + 4 * which);
  endfunction

  function automatic logic [31:0] a_balance(input int link, input int queue);
    return 32'h1000 + 32'(1024 * link + 8 * queue);
  endfunction

  function automatic logic [31:0] a_limit(input int link, input int queue);
    return 32'h1004 + 32'(1024 * link + 8 * queue);
  endfunction

  function automatic void check_response(input ahb_request_t request, input int resp, input int cycles, input real end_ns);
    int kind;
    int index;
    int sub;
    bit disturbed;
    if (resp == LOST || !request.sel || request.lenient)
      return;
    if (request.trans == IDLE || request.trans == BUSY) begin
      if (resp != OKAY || cycles != 1)
        fail($sformatf("%s transfer to %h got %s after %0d cycles, expected a zero-wait OKAY",
                       request.trans == IDLE ? "IDLE" : "BUSY", request.addr, resp == OKAY ? "OKAY" : "ERROR", cycles));
      return;
    end
    kind = decode(request.addr, index, sub);
    if (kind == R_UNMAPPED || request.size != WORD) begin
      if (resp != ERROR)
        fail($sformatf("%s of %h with hsize %0d got OKAY, expected ERROR", request.write ? "write" : "read", request.addr,
                       request.size));
      else if (cycles > 3)
        fail($sformatf("ERROR for %h took %0d cycles", request.addr, cycles));
      return;
    end
    if (hclk_register(kind)) begin
      if (resp != OKAY)
        fail($sformatf("hclk register %h answered ERROR", request.addr));
      else if (cycles != 2)
        fail($sformatf("hclk register %h answered after %0d cycles, expected one wait state", request.addr, cycles));
      return;
    end
    disturbed = core_disturbed(data_start - ahb_period, end_ns);
    if (resp == ERROR) begin
      if (!disturbed)
        fail($sformatf("core register %h answered ERROR outside a core reset", request.addr));
      return;
    end
    if (!disturbed) begin
      if (cycles > worst_core_access)
        worst_core_access = cycles;
      if (cycles > CORE_ACCESS_LIMIT)
        fail($sformatf("core register %h took %0d hclk cycles, the limit is %0d", request.addr, cycles, CORE_ACCESS_LIMIT));
    end
  endfunction

  function automatic void ahb_finish(input ahb_request_t request, input int resp, input logic [31:0] data, input int cycles);
    int slot;
    slot = int'(request.tag) % 256;
    result_data[slot] = data;
    result_resp[slot] = resp;
    result_cycles[slot] = cycles;
    result_end[slot] = $realtime;
    check_response(request, resp, cycles, $realtime);
    ahb_completed++;
  endfunction

  always @(posedge hclk) begin
    bit ready_now;
    hcyc++;
    if (!hresetn) begin
      ahb_low_edges++;
    end else if (ahb_low_edges > 0) begin
      ahb_low_edges = 0;
      ahb_rise_hcyc = hcyc;
    end
    if (!hresetn && ahb_low_edges >= 5 && (!ahb_hreadyout || ahb_hresp))
      fail("the AHB slave does not answer OKAY with hreadyout high during hresetn");
    if (!hresetn && !ahb_ignore_reset) begin
      // drop transfers in flight with the hclk reset
      if (data_busy)
        ahb_finish(data_phase, LOST, 32'd0, data_cycles);
      if (address_busy)
        ahb_finish(address_phase, LOST, 32'd0, 0);
      data_busy = 1'b0;
      address_busy = 1'b0;
      error_first = 1'b0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= IDLE;
      route_dut <= 1'b0;
      route_other <= 1'b0;
      other_ready <= 1'b1;
    end else begin
      ready_now = ahb_hready;
      if (data_busy) begin
        data_cycles++;
        if (data_phase.sel) begin
          if (error_first) begin
            if (!(ahb_hresp && ahb_hreadyout))
              fail($sformatf("ERROR response to %h not held for its second cycle", data_phase.addr));
            error_first = 1'b0;
          end else if (ahb_hresp && !ahb_hreadyout) begin
            error_first = 1'b1;
          end else if (ahb_hresp && ahb_hreadyout) begin
            fail($sformatf("one-cycle ERROR response to %h", data_phase.addr));
          end
          if (data_cycles > 4000) begin
            fail($sformatf("access to %h hangs", data_phase.addr));
            ready_now = 1'b1;
          end
        end
      end
      if (ready_now) begin
        if (data_busy)
          ahb_finish(data_phase, data_phase.sel ? (ahb_hresp ? ERROR : OKAY) : OKAY, ahb_hrdata, data_cycles);
        data_busy = address_busy;
        data_phase = address_phase;
        data_cycles = 0;
        data_start = $realtime;
        error_first = 1'b0;
        address_busy = 1'b0;
        if (ahb_requests.size() > 0) begin
          address_phase = ahb_requests.pop_front();
          address_busy = 1'b1;
        end
        ahb_hsel <= address_busy && address_phase.sel;
        ahb_haddr <= address_busy ? address_phase.addr : rnd();
        ahb_htrans <= address_busy ? address_phase.trans : IDLE;
        ahb_hwrite <= address_busy ? address_phase.write : 1'(rnd());
        ahb_hsize <= address_busy ? address_phase.size : WORD;
        ahb_hburst <= 3'(rnd());
        ahb_hprot <= 4'(rnd());
        ahb_hwdata <= (data_busy && data_phase.write) ? data_phase.wdata : rnd();
        route_dut <= data_busy && data_phase.sel;
        route_other <= data_busy && !data_phase.sel;
        other_ready <= !(data_busy && !data_phase.sel) || chance(other_ready_pct);
      end else if (data_busy && !data_phase.sel) begin
        other_ready <= chance(other_ready_pct);
      end
    end
  end

  // AHB tasks
  task automatic ahb_post(input logic [31:0] addr, input bit write, input logic [31:0] wdata, input logic [2:0] size,
                          input logic [1:0] trans, input bit sel, input bit lenient, output int tag);
    ahb_request_t request;
    request.addr = addr;
    request.write = write;
    request.wdata = wdata;
    request.size = size;
    request.trans = trans;
    request.sel = sel;
    request.lenient = lenient;
    request.tag = 16'(ahb_issued);
    tag = ahb_issued;
    ahb_issued++;
    // put a transfer to another slave ahead, so that this one waits on hready
    if (other_slave_pct > 0 && sel && chance(other_slave_pct)) begin
      ahb_request_t other;
      other = request;
      other.sel = 1'b0;
      other.addr = rnd();
      ahb_requests.push_back(other);
      request.tag = 16'(ahb_issued);
      tag = ahb_issued;
      ahb_issued++;
    end
    ahb_requests.push_back(request);
  endtask

  // Poll on the falling edge, after the master's rising-edge work. A wait on
  // the expression would cost Verilator a trigger at every call site.
  task automatic ahb_wait(input int tag);
    while (ahb_completed <= tag)
      @(negedge hclk);
  endtask

  task automatic ahb_access(input logic [31:0] addr, input bit write, input logic [31:0] wdata, input logic [2:0] size,
                            output logic [31:0] rdata, output int resp);
    int tag;
    ahb_post(addr, write, wdata, size, NONSEQ, 1'b1, 1'b0, tag);
    ahb_wait(tag);
    rdata = result_data[tag % 256];
    resp = result_resp[tag % 256];
  endtask

  // apply a completed write to the model
  function automatic void model_write(input logic [31:0] addr, input logic [31:0] data);
    int kind;
    int index;
    int sub;
    int lq;
    kind = decode(addr, index, sub);
    case (kind)
      R_CTRL: begin
        core_enable = data[0];
        enable_done_cyc = data[0] ? cyc : -1;
      end
      R_OWN: own_module = data[3:0];
      R_TABLE: begin
        table_valid[index] = data[31];
        table_peer[index] = data[6:4];
        table_link[index] = data[2:0];
      end
      R_BALANCE: begin
        if (sub < QUEUES_USED) begin
          lq = lq_of(index, sub);
          if (write_pending[lq])
            apply_write(lq);
          exact[lq] = 1'b1;
        end
      end
      R_LIMIT: begin
        if (sub < QUEUES_USED) begin
          lq = lq_of(index, sub);
          limit[lq] = int'(data[15:0]);
          base[lq] = balance[lq];
          credit_sum[lq] = 0;
          recent_time[lq].delete();
          recent_amount[lq].delete();
          recent_clipped[lq].delete();
        end
      end
      default: ;
    endcase
  endfunction

  task automatic reg_write(input logic [31:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    int resp;
    int kind;
    int index;
    int sub;
    kind = decode(addr, index, sub);
    if (kind == R_CTRL) begin
      if (data[0])
        enable_issued = 1'b1;
      else
        enable_done_cyc = -1;
    end
    if (kind == R_BALANCE && sub < QUEUES_USED) begin
      write_pending[lq_of(index, sub)] = 1'b1;
      write_value[lq_of(index, sub)] = int'(data[15:0]);
    end
    ahb_access(addr, 1'b1, data, WORD, unused, resp);
    if (resp == OKAY)
      model_write(addr, data);
    else if (kind == R_BALANCE && sub < QUEUES_USED)
      write_pending[lq_of(index, sub)] = 1'b0;
  endtask

  task automatic reg_read(input logic [31:0] addr, output logic [31:0] data);
    int resp;
    ahb_access(addr, 1'b0, 32'd0, WORD, data, resp);
    if (resp != OKAY)
      data = 32'hDEAD_BEEF;
  endtask

  task automatic reg_expect(input logic [31:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    int resp;
    ahb_access(addr, 1'b0, 32'd0, WORD, data, resp);
    if (resp == OKAY && data != expected)
      fail($sformatf("%s at %h reads %h, expected %h", what, addr, data, expected));
  endtask

  function automatic logic [31:0] table_entry(input int m);
    return {setup_valid[m], 24'd0, setup_peer[m], 1'b0, setup_link[m]};
  endfunction

  // counter range under traffic
  function automatic void counter_range(input int kind, input int index, input int sub, output longint low,
                                        output longint high);
    low = 0;
    high = 0;
    case (kind)
      R_CRD_DISCARD: begin
        low = crd_discard[index] - 4;
        high = crd_discard[index];
      end
      R_REL_DISCARD: begin
        low = rel_discard - 4;
        high = rel_discard;
      end
      R_REL_OVERFLOW: begin
        low = rel_overflow_proven() - 4;
        high = rel_overflow_high;
      end
      R_LINK_COUNTER: begin
        case (sub)
          C_ENQ: begin
            low = enq_count[index] - 16;
            high = enq_count[index];
          end
          C_DEQ: begin
            low = deq_count[index];
            high = deq_count[index] + 8;
          end
          C_ENQ_DISCARD: begin
            low = enq_discard[index] - 16;
            high = enq_discard[index];
          end
          C_OVERFLOW: begin
            low = overflow_low[index] - 3 * LINKS;
            high = overflow_high[index];
          end
          default: begin
            low = 0;
            high = 0;
          end
        endcase
      end
      default: ;
    endcase
  endfunction

  // check a counter read, exactly once traffic has settled
  task automatic counter_check(input logic [31:0] addr, input bit settled);
    longint low;
    longint high;
    longint low_after;
    longint high_after;
    logic [31:0] data;
    int resp;
    int kind;
    int index;
    int sub;
    kind = decode(addr, index, sub);
    counter_range(kind, index, sub, low, high);
    ahb_access(addr, 1'b0, 32'd0, WORD, data, resp);
    if (resp != OKAY)
      return;
    counter_range(kind, index, sub, low_after, high);
    if (settled) begin
      case (kind)
        R_CRD_DISCARD: low = crd_discard[index];
        R_REL_DISCARD: low = rel_discard;
        R_REL_OVERFLOW: low = rel_overflow_proven();
        R_LINK_COUNTER: begin
          case (sub)
            C_ENQ: low = enq_count[index];
            C_DEQ: low = deq_count[index];
            C_ENQ_DISCARD: low = enq_discard[index];
            C_OVERFLOW: low = overflow_low[index];
            default: low = 0;
          endcase
        end
        default: ;
      endcase
      if (!(kind == R_REL_OVERFLOW || (kind == R_LINK_COUNTER && sub == C_OVERFLOW)))
        high = low;
    end
    if (longint'(data) < low || longint'(data) > high)
      fail($sformatf("counter at %h reads %0d, expected %0d to %0d", addr, data, low < 0 ? 0 : low, high));
  endtask

  // check the balance of a queue without dequeues
  task automatic balance_check(input int lq);
    logic [31:0] data;
    int resp;
    int low;
    int high;
    low = base[lq] + credit_sum[lq] - recent_sum(lq);
    if (low > limit[lq])
      low = limit[lq];
    if (credit_sum[lq] == 0)
      low = base[lq];
    ahb_access(a_balance(lq / QUEUES, lq % QUEUES), 1'b0, 32'd0, WORD, data, resp);
    if (resp != OKAY)
      return;
    high = balance[lq] > base[lq] ? balance[lq] : base[lq];
    if (data[31:16] != 16'd0)
      fail($sformatf("BALANCE of %s reads %h, bits 31:16 set", queue_name(lq), data));
    if (exact[lq] && !write_pending[lq] && !has_costly(lq) && (int'(data) < low || int'(data) > high))
      fail($sformatf("BALANCE of %s reads %0d, expected %0d to %0d", queue_name(lq), data, low, high));
  endtask

  // resets and start-up
  task automatic core_reset_pulse(input int cycles);
    real offset;
    @(posedge clk_core);
    offset = below(1000) * core_period / 1000.0;
    #(offset);
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #(offset + 0.001);
    rst_core_n = 1'b1;
  endtask

  task automatic ahb_reset_pulse(input int cycles);
    real offset;
    @(posedge hclk);
    offset = below(1000) * ahb_period / 1000.0;
    #(offset);
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #(offset + 0.001);
    hresetn = 1'b1;
    ahb_rise_ns = $realtime;
  endtask

  // wait for the fourth hclk edge after hresetn
  task automatic ahb_settle();
    while (!hresetn || $realtime < ahb_rise_ns + 3 * ahb_period)
      @(negedge hclk);
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    int resp;
    int polls;
    polls = 0;
    while (!hresetn || $realtime < ahb_rise_ns + 8 * ahb_period)
      @(negedge hclk);
    do begin
      ahb_access(A_STATUS, 1'b0, 32'd0, WORD, data, resp);
      polls++;
      if (polls > 400) begin
        fail("STATUS.CORE_READY did not rise");
        return;
      end
    end while (!(resp == OKAY && data[0]));
    if (reset_acted && rst_core_n && $realtime < core_rise_ns + CLEAR_MIN * core_period)
      fail($sformatf("STATUS.CORE_READY rose %0.1f ns after rst_core_n, before a RAM clear of %0d entries could end",
                     $realtime - core_rise_ns, CLEAR_MIN));
  endtask

  // choose a configuration
  task automatic configure(input int ample_count, input int capped_count, input int free_count, input int invalid_count);
    int order [16];
    int swap;
    int pick;
    int queue;
    int lq;
    setup_own = 4'(below(16));
    for (int m = 0; m < 16; m++)
      order[m] = m;
    // shuffle the modules that exist, so each link gets one of them first
    for (int m = MODULES - 1; m > 0; m--) begin
      pick = below(m + 1);
      swap = order[m];
      order[m] = order[pick];
      order[pick] = swap;
    end
    for (int k = 0; k < 16; k++) begin
      setup_valid[order[k]] = order[k] < MODULES && !(k >= LINKS && k < LINKS + invalid_count);
      setup_link[order[k]] = 3'(k % LINKS);
      setup_peer[order[k]] = 3'(below(LINKS));
    end
    for (int k = 0; k < LINK_QUEUES; k++) begin
      qmode[k] = UNUSED;
      setup_limit[k] = 0;
    end
    for (int link = 0; link < LINKS; link++) begin
      ample_list[link].delete();
      capped_list[link].delete();
      free_list[link].delete();
      for (int k = 0; k < ample_count + capped_count + free_count; k++) begin
        do begin
          queue = below(QUEUES_USED);
          // two ample queues share a class, so round robin has work
          if (k == 1)
            queue = (ample_list[link][0] % CLASSES) + CLASSES * below(MODULES);
          lq = lq_of(link, queue);
        end while (qmode[lq] != UNUSED);
        if (k < ample_count) begin
          qmode[lq] = AMPLE;
          setup_limit[lq] = 65535;
          ample_list[link].push_back(queue);
        end else if (k < ample_count + capped_count) begin
          qmode[lq] = CAPPED;
          setup_limit[lq] = span(50, 3000);
          capped_list[link].push_back(queue);
        end else begin
          qmode[lq] = FREE;
          free_list[link].push_back(queue);
        end
      end
    end
  endtask

  // claim a queue for a directed check
  function automatic int claim(input int link, input int limit_value);
    int queue;
    int lq;
    do begin
      queue = below(QUEUES_USED);
      lq = lq_of(link, queue);
    end while (qmode[lq] != UNUSED);
    qmode[lq] = DIRECTED;
    setup_limit[lq] = limit_value;
    return lq;
  endfunction

  // claim a queue of one class
  function automatic int claim_class(input int link, input int class_id, input int limit_value);
    int lq;
    do begin
      lq = lq_of(link, below(MODULES) * CLASSES + class_id);
    end while (qmode[lq] != UNUSED);
    qmode[lq] = DIRECTED;
    setup_limit[lq] = limit_value;
    return lq;
  endfunction

  // software start-up sequence
  task automatic start_up();
    wait_core_ready();
    reg_write(A_OWN, 32'(setup_own));
    for (int m = 0; m < 16; m++)
      if (setup_valid[m])
        reg_write(a_table(m), table_entry(m));
    for (int lq = 0; lq < LINK_QUEUES; lq++)
      if (setup_limit[lq] != 0)
        reg_write(a_limit(lq / QUEUES, lq % QUEUES), 32'(setup_limit[lq]));
    reg_write(A_CTRL, 32'd1);
    note("configured and enabled");
  endtask

  // traffic profiles
  task automatic traffic_off();
    for (int link = 0; link < LINKS; link++) begin
      enq_auto[link] = 1'b0;
      crd_auto[link] = 1'b0;
      crd_target[link] = -1;
      deq_ready_pct[link] = 100;
      gnt_ready_pct[link] = 100;
      deq_stall_until[link] = 0;
      gnt_stall_until[link] = 0;
    end
    rel_auto = 1'b0;
    deq_stall_rate = 0;
    gnt_stall_rate = 0;
    crd_bad_pct = 0;
    crd_capped_pct = 0;
    crd_free_pct = 0;
  endtask

  task automatic traffic_random(input int enq_low, input int ready_low);
    for (int link = 0; link < LINKS; link++) begin
      enq_auto[link] = 1'b1;
      enq_pct[link] = span(enq_low, 100);
      deq_ready_pct[link] = span(ready_low, 100);
      gnt_ready_pct[link] = span(ready_low, 100);
      crd_auto[link] = 1'b1;
      crd_pct[link] = span(20, 60);
    end
    rel_auto = 1'b1;
    rel_pct = 30;
    crd_capped_pct = 10;
    crd_free_pct = 10;
  endtask

  task automatic run_cycles(input int cycles, input string label);
    for (int k = 0; k < cycles; k += 500) begin
      repeat ((cycles - k) < 500 ? (cycles - k) : 500) @(posedge clk_core);
      note($sformatf("%s: %0d of %0d cycles, %0d enqueued, %0d dequeued, %0d grant words", label,
                     (k + 500) < cycles ? k + 500 : cycles, cycles, total(enq_transfers), total(deq_transfers),
                     total(gnt_transfers)));
    end
  endtask

  function automatic longint total(input longint values [LINKS]);
    longint sum;
    sum = 0;
    for (int link = 0; link < LINKS; link++)
      sum += values[link];
    return sum;
  endfunction

  // background register reads
  bit background_on = 1'b0;
  bit background_busy = 1'b0;

  task automatic background_reads();
    int roll;
    int link;
    int lq;
    background_busy = 1'b1;
    while (background_on) begin
      roll = below(100);
      link = below(LINKS);
      if (roll < 45)
        counter_check(a_counter(link, below(C_PARITY + 1)), 1'b0);
      else if (roll < 60)
        counter_check(a_crd_discard(link), 1'b0);
      else if (roll < 70)
        counter_check(chance(50) ? A_REL_DISCARD : A_REL_OVERFLOW, 1'b0);
      else if (roll < 80 && capped_list[link].size() > 0)
        balance_check(lq_of(link, capped_list[link][below(capped_list[link].size())]));
      else if (roll < 85)
        reg_expect(A_OWN, 32'(own_module), "OWN_MODULE");
      else if (roll < 90)
        reg_expect(A_STATUS, 32'd1, "STATUS");
      else if (roll < 95) begin
        lq = below(16);
        reg_expect(a_table(lq), {table_valid[lq], 24'd0, table_peer[lq], 1'b0, table_link[lq]}, "MODULE_TABLE");
      end else
        reg_expect(A_ID, ID_VALUE, "ID");
      repeat (below(8)) @(posedge hclk);
    end
    background_busy = 1'b0;
  endtask

  task automatic background_start();
    background_on = 1'b1;
    fork
      background_reads();
    join_none
  endtask

  task automatic background_stop();
    background_on = 1'b0;
    while (background_busy)
      @(negedge hclk);
  endtask

  // end of a run
  function automatic bit drained();
    for (int lq = 0; lq < LINK_QUEUES; lq++)
      if (fifo_desc[lq].size() > 0 && qmode[lq] != DIRECTED)
        if (!exact[lq] || fifo_desc[lq][0][COST_MSB:COST_LSB] == 0 ||
            balance[lq] >= int'(fifo_desc[lq][0][COST_MSB:COST_LSB]) || qmode[lq] == AMPLE)
          return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit ports_idle();
    for (int link = 0; link < LINKS; link++)
      if (enq_items[link].size() > 0 || enq_valid[link])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic quiesce();
    int waited;
    note("stopping traffic");
    background_stop();
    for (int link = 0; link < LINKS; link++) begin
      enq_auto[link] = 1'b0;
      crd_target[link] = -1;
      deq_ready_pct[link] = 100;
      gnt_ready_pct[link] = 100;
      deq_stall_until[link] = 0;
      gnt_stall_until[link] = 0;
    end
    rel_auto = 1'b0;
    deq_stall_rate = 0;
    gnt_stall_rate = 0;
    credit_drain = 1'b1;
    for (int link = 0; link < LINKS; link++) begin
      crd_auto[link] = 1'b1;
      crd_pct[link] = 50;
    end
    waited = 0;
    while (waited < 8000) begin
      repeat (16) @(posedge clk_core);
      waited += 16;
      if (drained() && rel_items.size() == 0 && !rel_valid && ports_idle())
        break;
    end
    for (int link = 0; link < LINKS; link++)
      crd_auto[link] = 1'b0;
    repeat (200) @(posedge clk_core);
    credit_drain = 1'b0;
    note($sformatf("traffic stopped after %0d cycles of draining", waited));
  endtask

  task automatic final_checks();
    int cost;
    int checked;
    longint lost;
    note("final checks");
    for (int lq = 0; lq < LINK_QUEUES; lq++) begin
      if (fifo_desc[lq].size() == 0)
        continue;
      cost = int'(fifo_desc[lq][0][COST_MSB:COST_LSB]);
      if (exact[lq] && (cost == 0 || balance[lq] >= cost))
        fail($sformatf("%s holds %0d descriptors, head cost %0d, balance %0d: eligible but not served", queue_name(lq),
                       fifo_desc[lq].size(), cost, balance[lq]));
      else if (qmode[lq] != DIRECTED)
        fail($sformatf("%s still holds %0d descriptors", queue_name(lq), fifo_desc[lq].size()));
    end
    for (int m = 0; m < 16; m++)
      for (int c = 0; c < CLASSES; c++) begin
        lost = released[m][c] - granted[m][c];
        if (lost < 0 || lost > loss_max[m][c])
          fail($sformatf("module %0d class %0d: %0d buffers released, %0d granted", m, c, released[m][c],
                         granted[m][c]));
      end
    for (int link = 0; link < LINKS; link++) begin
      for (int which = C_ENQ; which <= C_PARITY; which++)
        counter_check(a_counter(link, which), 1'b1);
      counter_check(a_crd_discard(link), 1'b1);
    end
    counter_check(A_REL_DISCARD, 1'b1);
    counter_check(A_REL_OVERFLOW, 1'b1);
    checked = 0;
    for (int lq = 0; lq < LINK_QUEUES && checked < 24; lq++)
      if ((qmode[lq] == AMPLE || qmode[lq] == CAPPED || qmode[lq] == DIRECTED) && exact[lq] && !write_pending[lq]) begin
        reg_expect(a_balance(lq / QUEUES, lq % QUEUES), 32'(balance[lq]), $sformatf("BALANCE of %s", queue_name(lq)));
        checked++;
      end
    note($sformatf("%0d enqueued, %0d dequeued, %0d credit words, %0d grant words, %0d release events",
                   total(enq_transfers), total(deq_transfers), total(crd_transfers), total(gnt_transfers),
                   rel_transfers));
    note($sformatf("worst core register access %0d hclk cycles", worst_core_access));
    note($sformatf("order checked on %0d dequeues, %0d times against waiting queues of lower classes, %0d of the same class",
                   schedule_checked, lower_seen, rival_seen));
  endtask

  // directed steps
  function automatic void send_enqueue(input int lq, input int cost);
    enq_item_t item;
    item.queue = 7'(lq % QUEUES);
    item.desc = make_desc(cost);
    enq_items[lq / QUEUES].push_back(item);
  endfunction

  task automatic wait_empty(input int lq, input int cycles, input string what);
    for (int k = 0; k < cycles && fifo_desc[lq].size() > 0; k++)
      @(posedge clk_core);
    if (fifo_desc[lq].size() > 0)
      fail($sformatf("%s: %s still holds %0d descriptors after %0d cycles", what, queue_name(lq), fifo_desc[lq].size(),
                     cycles));
  endtask

  task automatic wait_ports_idle(input int cycles);
    for (int k = 0; k < cycles; k++) begin
      @(posedge clk_core);
      if (ports_idle() && rel_items.size() == 0 && !rel_valid && crd_idle())
        break;
    end
  endtask

  function automatic bit crd_idle();
    for (int port = 0; port < LINKS; port++)
      if (crd_items[port].size() > 0 || crd_valid[port])
        return 1'b0;
    return 1'b1;
  endfunction

  // module mapped to a link
  function automatic int module_on(input int link);
    for (int m = 0; m < MODULES; m++)
      if (setup_valid[m] && int'(setup_link[m]) == link)
        return m;
    return -1;
  endfunction

  // workload
  task automatic test_workload();
    int window;
    longint enq_start [LINKS];
    longint deq_start [LINKS];
    int enq_rate;
    int deq_rate;
    int enq_worst;
    int deq_worst;
    configure(4, 0, 8, 0);
    start_up();
    traffic_off();
    credit_target = 6000;
    credit_tight = 1'b0;
    ample_pct = 60;
    for (int link = 0; link < LINKS; link++) begin
      enq_auto[link] = 1'b1;
      enq_pct[link] = 100;
      crd_auto[link] = 1'b1;
      crd_pct[link] = 60;
    end
    rel_auto = 1'b1;
    rel_pct = 50;
    background_start();
    run_cycles(400, "warm-up");
    window = 2000;
    for (int link = 0; link < LINKS; link++) begin
      enq_start[link] = enq_transfers[link];
      deq_start[link] = deq_transfers[link];
    end
    run_cycles(window, "measurement window");
    enq_worst = 1000;
    deq_worst = 1000;
    for (int link = 0; link < LINKS; link++) begin
      enq_rate = int'((enq_transfers[link] - enq_start[link]) * 200 / window);
      deq_rate = int'((deq_transfers[link] - deq_start[link]) * 200 / window);
      note($sformatf("link %0d: %0d enqueues and %0d dequeues in %0d cycles (%0d%% and %0d%% of one every two cycles)",
                     link, enq_transfers[link] - enq_start[link], deq_transfers[link] - deq_start[link], window,
                     enq_rate, deq_rate));
      enq_worst = enq_rate < enq_worst ? enq_rate : enq_worst;
      deq_worst = deq_rate < deq_worst ? deq_rate : deq_worst;
    end
    $display("FIGURE enqueue_rate_pct %0d", enq_worst);
    $display("FIGURE dequeue_rate_pct %0d", deq_worst);
    quiesce();
  endtask

  // random
  task automatic test_random();
    int lq;
    int value;
    configure(4, 2, 8, 2);
    start_up();
    traffic_random(30, 40);
    credit_target = 300;
    credit_tight = 1'b1;
    crd_bad_pct = 8;
    rel_invalid_pct = 5;
    missing_pct = 2;
    other_slave_pct = 20;
    other_ready_pct = 60;
    background_start();
    run_cycles(1500, "random traffic");

    // drain a backlog of every class
    note("backlog of every class, then drained with deq_ready high");
    credit_tight = 1'b0;
    credit_target = 3000;
    for (int link = 0; link < LINKS; link++) begin
      enq_pct[link] = 100;
      deq_ready_pct[link] = 0;
    end
    repeat (200) @(posedge clk_core);
    for (int link = 0; link < LINKS; link++)
      deq_ready_pct[link] = 100;
    run_cycles(400, "backlog draining");
    traffic_random(30, 40);
    credit_target = 300;
    credit_tight = 1'b1;
    for (int k = 0; k < 4; k++) begin
      lq = claim(below(LINKS), 0);
      value = span(1, 65535);
      reg_write(a_limit(lq / QUEUES, lq % QUEUES), 32'(value));
      reg_expect(a_limit(lq / QUEUES, lq % QUEUES), 32'(value), $sformatf("LIMIT of %s", queue_name(lq)));
      value = below(65536);
      reg_write(a_balance(lq / QUEUES, lq % QUEUES), 32'(value));
      reg_expect(a_balance(lq / QUEUES, lq % QUEUES), 32'(value), $sformatf("BALANCE of %s", queue_name(lq)));
    end
    run_cycles(1500, "random traffic");
    quiesce();
  endtask

  // backpressure
  task automatic test_backpressure();
    int stalled;
    longint grants_before [LINKS];
    configure(4, 1, 6, 0);
    start_up();
    traffic_random(20, 20);
    credit_target = 2000;
    credit_tight = 1'b0;
    for (int link = 0; link < LINKS; link++) begin
      deq_ready_pct[link] = span(20, 80);
      gnt_ready_pct[link] = span(20, 80);
      crd_pct[link] = span(30, 90);
    end
    deq_stall_rate = 20;
    other_slave_pct = 40;
    other_ready_pct = 50;
    background_start();
    run_cycles(800, "random backpressure");

    // stall one grant port
    stalled = below(LINKS);
    note($sformatf("gnt%0d stalled for 1200 cycles", stalled));
    deq_stall_rate = 0;
    for (int link = 0; link < LINKS; link++)
      gnt_ready_pct[link] = 100;
    gnt_stall_until[stalled] = cyc + 1210;
    rel_pct = 60;
    repeat (2) @(posedge clk_core);
    for (int link = 0; link < LINKS; link++)
      grants_before[link] = gnt_transfers[link];
    run_cycles(1200, "grant port stalled");
    for (int link = 0; link < LINKS; link++)
      if (link != stalled && module_on(link) >= 0 && gnt_transfers[link] == grants_before[link])
        fail($sformatf("no grant word left gnt%0d while gnt%0d was stalled", link, stalled));
    if (gnt_transfers[stalled] != grants_before[stalled])
      fail($sformatf("gnt%0d transferred while its ready was low", stalled));

    for (int link = 0; link < LINKS; link++) begin
      deq_ready_pct[link] = span(20, 80);
      gnt_ready_pct[link] = span(20, 80);
    end
    deq_stall_rate = 20;
    gnt_stall_rate = 10;
    run_cycles(800, "random backpressure");

    // hold every dequeue port until the descriptor stores are full
    note("deq_ready held low on every link until enqueue stops");
    deq_stall_rate = 0;
    gnt_stall_rate = 0;
    for (int link = 0; link < LINKS; link++) begin
      enq_pct[link] = 100;
      deq_ready_pct[link] = 100;
      gnt_ready_pct[link] = 100;
      deq_stall_until[link] = cyc + 2700;
    end
    run_cycles(2600, "dequeue held");
    for (int link = 0; link < LINKS; link++) begin
      if (enq_ready[link])
        fail($sformatf("enq%0d_ready still high after 1,300 enqueue slots with deq%0d_ready low", link, link));
      else if (held[link] < DESCRIPTORS)
        fail($sformatf("enq%0d_ready stayed low with only %0d of %0d descriptors held", link, held[link], DESCRIPTORS));
    end

    // drain the full stores
    run_cycles(2600, "stores draining");
    quiesce();
  endtask

  // Two queues of every class on every link, loaded while deq_ready is low
  // and then served. The pair is modules 0 and 1, where the round robin wraps
  // back past the pointer to the lowest module, and then modules 0 and
  // MODULES - 1, where the pointer itself wraps. The first descriptors of a
  // link can be granted while the others still arrive, so the order is checked
  // from the ninth dequeue on.
  task automatic round_robin_pairs();
    localparam int EACH = 6;
    localparam int SKIP = 8;
    int pair [2];
    int remaining [QUEUES];
    int last_module [CLASSES];
    int queue;
    int class_id;
    int module_id;
    int partner;
    int waited;
    bit busy;
    for (int round = 0; round < 2; round++) begin
      pair[0] = 0;
      pair[1] = round == 0 ? 1 : MODULES - 1;
      note($sformatf("modules %0d and %0d of every class on every link, served in turn", pair[0], pair[1]));

      // empty every link first
      for (int lq = 0; lq < LINK_QUEUES; lq++)
        if (fifo_desc[lq].size() > 0)
          reg_write(a_balance(lq / QUEUES, lq % QUEUES), 32'd65535);
      waited = 0;
      do begin
        repeat (16) @(posedge clk_core);
        waited += 16;
        busy = 1'b0;
        for (int link = 0; link < LINKS; link++)
          busy |= held[link] > 0;
      end while (busy && waited < 4000);
      if (busy)
        fail("the links did not empty before the round-robin check");

      // load both queues of every class with deq_ready low
      for (int link = 0; link < LINKS; link++) begin
        deq_ready_pct[link] = 0;
        order_log[link].delete();
      end
      for (int k = 0; k < EACH; k++)
        for (int c = 0; c < CLASSES; c++)
          for (int m = 0; m < 2; m++)
            for (int link = 0; link < LINKS; link++)
              send_enqueue(lq_of(link, pair[m] * CLASSES + c), 0);
      wait_ports_idle(4000);
      repeat (ENQ_SETTLE) @(posedge clk_core);
      order_logging = 1'b1;
      for (int link = 0; link < LINKS; link++)
        deq_ready_pct[link] = 100;
      waited = 0;
      do begin
        repeat (16) @(posedge clk_core);
        waited += 16;
        busy = 1'b0;
        for (int link = 0; link < LINKS; link++)
          busy |= held[link] > 0;
      end while (busy && waited < 2000);
      order_logging = 1'b0;

      // strict priority across classes and turns within each class
      for (int link = 0; link < LINKS; link++) begin
        if (order_log[link].size() != 2 * EACH * CLASSES) begin
          fail($sformatf("link %0d sent %0d of the %0d descriptors of the round-robin check", link,
                         order_log[link].size(), 2 * EACH * CLASSES));
          continue;
        end
        for (int q = 0; q < QUEUES; q++)
          remaining[q] = 0;
        for (int c = 0; c < CLASSES; c++) begin
          remaining[pair[0] * CLASSES + c] = EACH;
          remaining[pair[1] * CLASSES + c] = EACH;
          last_module[c] = -1;
        end
        foreach (order_log[link][k]) begin
          queue = order_log[link][k];
          class_id = queue % CLASSES;
          module_id = queue / CLASSES;
          partner = (module_id == pair[0] ? pair[1] : pair[0]) * CLASSES + class_id;
          if (k >= SKIP) begin
            for (int c = class_id + 1; c < CLASSES; c++)
              if (remaining[pair[0] * CLASSES + c] + remaining[pair[1] * CLASSES + c] > 0)
                fail($sformatf("link %0d served class %0d while class %0d held descriptors", link, class_id, c));
            if (last_module[class_id] == module_id && remaining[partner] > 0)
              fail($sformatf("link %0d served module %0d of class %0d twice in a row while module %0d waited", link,
                             module_id, class_id, partner / CLASSES));
            last_module[class_id] = module_id;
          end
          remaining[queue]--;
        end
      end
    end
  endtask

  // credit
  task automatic test_credit();
    int window;
    int targets [2];
    longint start [LINKS];
    longint sum;
    longint share;
    int meet;
    int read_queue;
    int write_queue;
    int lq;
    int port;
    int tag;
    longint issue_cyc;
    longint done_cyc;
    logic [31:0] data;
    int resp;
    int settled_before;
    int after_done;
    int low;
    int high;
    int rate_link;
    int cost;
    int high_queue;
    int low_queue;
    int cost_sum;
    longint first_cyc;
    longint start_count;
    configure(3, 2, 3, 0);
    rate_link = below(LINKS);
    high_queue = claim_class(rate_link, CLASSES - 1, 65535);
    low_queue = claim_class(rate_link, 0, 65535);
    meet = claim(below(LINKS), 65535);
    read_queue = claim(below(LINKS), 65535);
    write_queue = claim(below(LINKS), 65535);
    start_up();
    traffic_off();

    // contend for one partition
    targets[0] = below(LINKS);
    targets[1] = (targets[0] + span(1, LINKS - 1)) % LINKS;
    window = 400;
    foreach (targets[t]) begin
      note($sformatf("eight credit ports to partition %0d", targets[t]));
      enq_auto[targets[t]] = 1'b1;
      enq_pct[targets[t]] = 100;
      ample_pct = 80;
      credit_target = 3000;
      credit_tight = 1'b0;
      crd_capped_pct = 30;
      crd_free_pct = 70;
      for (int p = 0; p < LINKS; p++) begin
        crd_auto[p] = 1'b1;
        crd_pct[p] = 100;
        crd_target[p] = targets[t];
      end
      repeat (100) @(posedge clk_core);
      for (int p = 0; p < LINKS; p++)
        start[p] = crd_transfers[p];
      repeat (window) @(posedge clk_core);
      sum = 0;
      for (int p = 0; p < LINKS; p++)
        sum += crd_transfers[p] - start[p];
      note($sformatf("%0d credit words taken in %0d cycles", sum, window));
      if (sum < window / 2 - 8 || sum > window / 2 + 8)
        fail($sformatf("partition %0d took %0d credit words in %0d cycles, expected one every two cycles", targets[t],
                       sum, window));
      for (int p = 0; p < LINKS; p++) begin
        share = crd_transfers[p] - start[p];
        if (share < sum / LINKS - 6 || share > sum / LINKS + 6)
          fail($sformatf("crd%0d took %0d of %0d words to partition %0d, round robin gives %0d", p, share, sum,
                         targets[t], sum / LINKS));
      end
      for (int p = 0; p < LINKS; p++)
        crd_auto[p] = 1'b0;
      enq_auto[targets[t]] = 1'b0;
      crd_capped_pct = 0;
      crd_free_pct = 0;
      quiesce();
    end

    // credit every link from every port
    note("credit for link j on port i, all pairs");
    for (int p = 0; p < LINKS; p++)
      for (int link = 0; link < LINKS; link++)
        push_credit(p, lq_of(link, ample_list[link][0]), 1 + p + LINKS * link, 1'b0);
    wait_ports_idle(400);
    repeat (40) @(posedge clk_core);
    for (int link = 0; link < LINKS; link++)
      reg_expect(a_balance(link, ample_list[link][0]), 32'(balance[lq_of(link, ample_list[link][0])]),
                 $sformatf("BALANCE of %s", queue_name(lq_of(link, ample_list[link][0]))));

    // serve one queue at full rate
    note($sformatf("backlog of %s served at full rate", queue_name(high_queue)));
    deq_ready_pct[rate_link] = 0;
    cost_sum = 0;
    for (int k = 0; k < 40; k++) begin
      cost = span(1, 255);
      cost_sum += cost;
      send_enqueue(high_queue, cost);
    end
    while (cost_sum > 0) begin
      push_credit(below(LINKS), high_queue, cost_sum > 4095 ? 4095 : cost_sum, 1'b0);
      cost_sum -= 4095;
    end
    wait_ports_idle(400);
    repeat (CREDIT_SETTLE) @(posedge clk_core);
    deq_ready_pct[rate_link] = 100;
    start_count = deq_transfers[rate_link];
    while (deq_transfers[rate_link] == start_count)
      @(posedge clk_core);
    first_cyc = cyc;
    wait_empty(high_queue, 200, "full rate");
    if (cyc - first_cyc > 2 * 39 + 4)
      fail($sformatf("40 descriptors of one queue with credit took %0d cycles to leave", cyc - first_cyc));

    // keep full rate beside a class-7 queue short of credit
    note($sformatf("%s short of credit against %s", queue_name(high_queue), queue_name(low_queue)));
    deq_ready_pct[rate_link] = 0;
    for (int k = 0; k < 40; k++) begin
      send_enqueue(high_queue, 100);
      send_enqueue(low_queue, 0);
    end
    wait_ports_idle(400);
    repeat (40) @(posedge clk_core);
    deq_ready_pct[rate_link] = 100;
    start_count = deq_transfers[rate_link];
    first_cyc = cyc;
    port = below(LINKS);
    for (int k = 0; k < 40; k++) begin
      push_credit(port, high_queue, 100, 1'b0);
      repeat (3) @(posedge clk_core);
    end
    wait_empty(high_queue, 200, "class 7 short of credit");
    wait_empty(low_queue, 200, "class 0 beside class 7 short of credit");
    if (cyc - first_cyc > 2 * 80 + 16)
      fail($sformatf("80 descriptors of two queues took %0d cycles to leave, with the class-0 queue always eligible",
                     cyc - first_cyc));

    // meet a dequeue with a credit update
    note($sformatf("credit update against a dequeue in flight, %s", queue_name(meet)));
    for (int offset = 0; offset < 12; offset++) begin
      send_enqueue(meet, 10);
      send_enqueue(meet, 10);
      repeat (24) @(posedge clk_core);
      if (fifo_desc[meet].size() != 2)
        fail($sformatf("%s dequeued without credit", queue_name(meet)));
      port = below(LINKS);
      push_credit(port, meet, 10, 1'b0);
      repeat (offset) @(posedge clk_core);
      push_credit(chance(50) ? port : below(LINKS), meet, 10, 1'b0);
      wait_empty(meet, 60, $sformatf("second credit %0d cycles after the first", offset));
      if (fifo_desc[meet].size() > 0) begin
        send_enqueue(meet, 0);
        push_credit(port, meet, 20, 1'b0);
        wait_empty(meet, 60, "recovery");
      end
    end

    // read a balance under credit updates
    note($sformatf("BALANCE reads during credit updates, %s", queue_name(read_queue)));
    fork
      for (int k = 0; k < 24; k++) begin
        push_credit(below(LINKS), read_queue, 100, 1'b0);
        repeat (3) @(posedge clk_core);
      end
      for (int k = 0; k < 6; k++) begin
        low = base[read_queue] + credit_sum[read_queue] - recent_sum(read_queue);
        ahb_access(a_balance(read_queue / QUEUES, read_queue % QUEUES), 1'b0, 32'd0, WORD, data, resp);
        high = balance[read_queue];
        if (resp != OKAY || int'(data) < low || int'(data) > high || data % 100 != 0)
          fail($sformatf("BALANCE read during credit updates gave %0d, expected a multiple of 100 from %0d to %0d",
                         data, low, high));
      end
    join
    wait_ports_idle(200);

    // write a balance under credit updates
    note($sformatf("BALANCE write during credit updates, %s", queue_name(write_queue)));
    watch_times.delete();
    watch_queue = write_queue;
    port = below(LINKS);
    fork
      for (int k = 0; k < 30; k++) begin
        push_credit(port, write_queue, 7, 1'b0);
        repeat (span(4, 6)) @(posedge clk_core);
      end
      begin
        repeat (50) @(posedge clk_core);
        issue_cyc = cyc;
        reg_write(a_balance(write_queue / QUEUES, write_queue % QUEUES), 32'd1000);
        done_cyc = cyc;
      end
    join
    wait_ports_idle(200);
    repeat (CREDIT_SETTLE) @(posedge clk_core);
    watch_queue = -1;
    reg_read(a_balance(write_queue / QUEUES, write_queue % QUEUES), data);
    settled_before = 0;
    after_done = 0;
    foreach (watch_times[k]) begin
      if (watch_times[k] >= issue_cyc - CREDIT_SETTLE)
        settled_before++;
      if (watch_times[k] > done_cyc)
        after_done++;
    end
    if (int'(data) < 1000 || (int'(data) - 1000) % 7 != 0 || (int'(data) - 1000) / 7 < after_done ||
        (int'(data) - 1000) / 7 > settled_before)
      fail($sformatf("BALANCE after a write of 1000 among credit updates of 7 reads %0d, expected 1000 plus 7 times %0d to %0d",
                     data, after_done, settled_before));
    write_value[write_queue] = int'(data);
    apply_write(write_queue);
    exact[write_queue] = 1'b1;

    round_robin_pairs();

    // clip credit from every port
    note("credit clipped at the limit from every port");
    crd_capped_pct = 100;
    for (int p = 0; p < LINKS; p++) begin
      crd_auto[p] = 1'b1;
      crd_pct[p] = 40;
    end
    repeat (300) @(posedge clk_core);
    quiesce();
  endtask

  // release
  task automatic test_release();
    int target;
    int link;
    int class_id;
    rel_item_t item;
    longint grants_seen [LINKS];
    configure(2, 0, 4, 2);
    start_up();
    traffic_off();
    target = module_on(below(LINKS));
    link = int'(setup_link[target]);
    class_id = below(CLASSES);

    // merge past 12 bits behind a stalled grant port
    note($sformatf("17 events of 255 for module %0d class %0d while gnt%0d is stalled", target, class_id, link));
    gnt_stall_until[link] = cyc + 1000000;
    rel_skip_link = link;
    rel_auto = 1'b1;
    rel_pct = 80;
    for (int k = 0; k < LINKS; k++)
      grants_seen[k] = gnt_transfers[k];
    item.module_id = 4'(target);
    item.class_id = 3'(class_id);
    item.count = 8'd255;
    for (int k = 0; k < 17; k++)
      rel_items.push_back(item);
    repeat (300) @(posedge clk_core);
    for (int k = 0; k < LINKS; k++)
      if (k != link && module_on(k) >= 0 && gnt_transfers[k] == grants_seen[k])
        fail($sformatf("no grant word left gnt%0d while gnt%0d was stalled", k, link));
    gnt_stall_until[link] = cyc;
    repeat (150) @(posedge clk_core);
    if (granted[target][class_id] != 17 * 255 || released[target][class_id] != 17 * 255)
      fail($sformatf("module %0d class %0d: %0d released, %0d granted, expected 4335", target, class_id,
                     released[target][class_id], granted[target][class_id]));

    // saturate one pending count
    class_id = (class_id + 1) % CLASSES;
    note($sformatf("320 events of 255 for module %0d class %0d while gnt%0d is stalled", target, class_id, link));
    gnt_stall_until[link] = cyc + 1000000;
    item.class_id = 3'(class_id);
    for (int k = 0; k < 320; k++)
      rel_items.push_back(item);
    wait_ports_idle(2000);
    repeat (20) @(posedge clk_core);
    rel_auto = 1'b0;
    wait_ports_idle(100);
    repeat (20) @(posedge clk_core);
    counter_check(A_REL_OVERFLOW, 1'b1);
    if (rel_overflow_proven() < 1)
      fail("the bench expected at least one saturating event");
    gnt_stall_until[link] = cyc;
    repeat (300) @(posedge clk_core);
    note($sformatf("module %0d class %0d: %0d released, %0d granted, at most %0d lost to saturation", target,
                   class_id, released[target][class_id], granted[target][class_id], loss_max[target][class_id]));
    if (granted[target][class_id] < 65535)
      fail($sformatf("only %0d buffers granted after the pending count saturated", granted[target][class_id]));

    // stream events against grant backpressure
    rel_skip_link = -1;
    rel_auto = 1'b1;
    rel_pct = 70;
    for (int k = 0; k < LINKS; k++)
      gnt_ready_pct[k] = span(30, 100);
    gnt_stall_rate = 10;
    run_cycles(1200, "release stream");
    quiesce();
  endtask

  // remap
  bit burst_on = 1'b0;
  int tables_written = 0;

  // events for one module in most cycles, beside the random ones
  task automatic release_burst(input int m);
    rel_item_t item;
    while (burst_on) begin
      @(posedge clk_core);
      if (!rel_hold[m] && rel_items.size() < 2 && chance(60)) begin
        item.module_id = 4'(m);
        item.class_id = 3'(below(CLASSES));
        item.count = 8'(span(1, 255));
        rel_items.push_back(item);
      end
    end
  endtask

  // wait until no event of the module is queued or at the port
  task automatic release_clear(input int m);
    bit queued;
    do begin
      @(posedge clk_core);
      queued = rel_valid && int'(rel_module) == m;
      foreach (rel_items[k])
        queued |= int'(rel_items[k].module_id) == m;
    end while (queued);
    repeat (2) @(posedge clk_core);
  endtask

  // write a table entry and open or limit the entries of the model
  task automatic table_write(input int m, input bit valid, input int link, input int peer);
    logic [31:0] value;
    int replaced;
    value = {valid, 24'd0, 3'(peer), 1'b0, 3'(link)};

    // Hold the module's events while VALID changes. The bench cannot see when
    // the write reaches the core, so an event then may or may not be discarded.
    if (valid != table_valid[m]) begin
      rel_hold[m] = 1'b1;
      release_clear(m);
    end

    replaced = entry_link[m].size();
    if (valid) begin
      entry_link[m].push_back(3'(link));
      entry_peer[m].push_back(3'(peer));
      entry_left[m].push_back(-1);
    end
    reg_write(a_table(m), value);
    for (int k = 0; k < replaced; k++)
      if (entry_left[m][k] < 0)
        entry_left[m][k] = OLD_WORDS;
    rel_hold[m] = 1'b0;
    tables_written++;
    reg_expect(a_table(m), value, $sformatf("MODULE_TABLE[%0d]", m));
  endtask

  // let a link send what it holds, then close the module's replaced entries there
  task automatic drain_link(input int link, input int m);
    gnt_steady[link] = 1'b1;
    repeat (32) @(posedge clk_core);
    gnt_steady[link] = 1'b0;
    foreach (entry_left[m][k])
      if (entry_left[m][k] > 0 && int'(entry_link[m][k]) == link)
        entry_left[m][k] = 0;
  endtask

  task automatic test_remap();
    int m;
    int old_link;
    int old_peer;
    int new_link;
    int new_peer;
    bit stalled;
    longint discards_before;
    configure(1, 0, 2, 0);
    start_up();
    traffic_off();

    // open the entries written at start-up
    for (int k = 0; k < 16; k++) begin
      entry_link[k].delete();
      entry_peer[k].delete();
      entry_left[k].delete();
      if (table_valid[k]) begin
        entry_link[k].push_back(table_link[k]);
        entry_peer[k].push_back(table_peer[k]);
        entry_left[k].push_back(-1);
      end
    end
    remap_on = 1'b1;
    rel_auto = 1'b1;
    rel_pct = 50;
    for (int link = 0; link < LINKS; link++)
      gnt_ready_pct[link] = span(40, 100);
    gnt_stall_rate = 15;
    run_cycles(300, "release traffic");

    // Rewrite LINK and PEER_LINK with VALID set while events for the module
    // arrive. The old link takes words in every cycle around the write, so
    // that it can choose the module in the cycle the write lands, except in
    // every fourth round, where it is stalled and holds words of the module.
    // Every fourth round keeps LINK and changes PEER_LINK alone.
    for (int k = 0; k < 16; k++) begin
      m = below(MODULES);
      old_link = int'(table_link[m]);
      old_peer = int'(table_peer[m]);
      new_link = k % 4 == 3 ? old_link : (old_link + span(1, LINKS - 1)) % LINKS;
      new_peer = (old_peer + span(1, LINKS - 1)) % LINKS;
      stalled = k % 4 == 1;
      note($sformatf("MODULE_TABLE[%0d] from LINK %0d PEER_LINK %0d to LINK %0d PEER_LINK %0d among its events%s", m,
                     old_link, old_peer, new_link, new_peer, stalled ? $sformatf(", gnt%0d stalled", old_link) : ""));
      if (stalled)
        gnt_stall_until[old_link] = cyc + 200;
      else
        gnt_steady[old_link] = 1'b1;
      burst_on = 1'b1;
      fork
        release_burst(m);
        begin
          repeat (span(8, 40)) @(posedge clk_core);
          table_write(m, 1'b1, new_link, new_peer);
          repeat (span(0, 8)) @(posedge clk_core);
          burst_on = 1'b0;
        end
      join
      gnt_steady[old_link] = 1'b0;
      repeat (span(20, 60)) @(posedge clk_core);
    end

    // Move modules as software must: clear VALID, let the old link send its
    // words, then write the new entry. Events that arrive while VALID is
    // clear are discarded. Every other move starts with the old link stalled.
    for (int k = 0; k < 4; k++) begin
      m = below(MODULES);
      old_link = int'(table_link[m]);
      old_peer = int'(table_peer[m]);
      new_link = (old_link + span(1, LINKS - 1)) % LINKS;
      new_peer = (old_peer + span(1, LINKS - 1)) % LINKS;
      stalled = k % 2 == 1;
      note($sformatf("module %0d moved from LINK %0d PEER_LINK %0d to LINK %0d PEER_LINK %0d with VALID cleared first%s",
                     m, old_link, old_peer, new_link, new_peer, stalled ? $sformatf(", gnt%0d stalled", old_link) : ""));
      if (stalled)
        gnt_stall_until[old_link] = cyc + 150;
      discards_before = rel_discard;
      burst_on = 1'b1;
      fork
        release_burst(m);
        begin
          repeat (span(8, 40)) @(posedge clk_core);
          table_write(m, 1'b0, old_link, old_peer);
          repeat (40) @(posedge clk_core);
          while (cyc < gnt_stall_until[old_link])
            @(posedge clk_core);
          drain_link(old_link, m);
          table_write(m, 1'b1, new_link, new_peer);
          repeat (span(0, 8)) @(posedge clk_core);
          burst_on = 1'b0;
        end
      join
      note($sformatf("%0d events discarded while VALID of module %0d was clear", rel_discard - discards_before, m));
      counter_check(A_REL_DISCARD, 1'b0);
      repeat (span(20, 60)) @(posedge clk_core);
    end

    run_cycles(300, "release traffic");
    note($sformatf("%0d table writes; %0d grant words with the current entry, %0d with a replaced one", tables_written,
                   new_words, old_words));
    quiesce();
  endtask

  // registers
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] garbage;
    int resp;
    int lq;
    int tags [8];
    logic [31:0] addresses [8];
    logic [31:0] expected [8];
    logic [31:0] unmapped [$];
    int missing;
    configure(2, 1, 4, 1);
    start_up();
    traffic_random(30, 60);
    credit_target = 1000;
    other_slave_pct = 30;
    other_ready_pct = 60;

    note("hclk registers");
    reg_expect(A_ID, ID_VALUE, "ID");
    reg_expect(A_CONFIG, 32'(MODULES), "CONFIG");
    reg_expect(A_STATUS, 32'd1, "STATUS");
    reg_write(A_ID, rnd());
    reg_write(A_CONFIG, rnd());
    reg_write(A_STATUS, rnd());
    reg_expect(A_ID, ID_VALUE, "ID after a write");
    reg_expect(A_CONFIG, 32'(MODULES), "CONFIG after a write");
    reg_expect(A_STATUS, 32'd1, "STATUS after a write");

    note("counters under traffic");
    for (int link = 0; link < LINKS; link++) begin
      for (int which = C_ENQ; which <= C_PARITY; which++)
        counter_check(a_counter(link, which), 1'b0);
      counter_check(a_crd_discard(link), 1'b0);
      reg_write(a_counter(link, below(C_PARITY + 1)), rnd());
      reg_write(a_crd_discard(link), rnd());
      counter_check(a_counter(link, C_ENQ), 1'b0);
      counter_check(a_crd_discard(link), 1'b0);
    end
    reg_write(A_REL_DISCARD, rnd());
    reg_write(A_REL_OVERFLOW, rnd());
    counter_check(A_REL_DISCARD, 1'b0);
    counter_check(A_REL_OVERFLOW, 1'b0);

    note("BALANCE and LIMIT of every link");
    for (int link = 0; link < LINKS; link++) begin
      for (int k = 0; k < 4; k++) begin
        if (k == 0 && qmode[lq_of(link, 0)] == UNUSED)
          lq = claim_queue(link, 0);
        else if (k == 1 && qmode[lq_of(link, QUEUES_USED - 1)] == UNUSED)
          lq = claim_queue(link, QUEUES_USED - 1);
        else
          lq = claim(link, 0);
        value = 32'(below(65536));
        garbage = {16'(rnd()), 16'd0};
        reg_write(a_limit(link, lq % QUEUES) | garbage, value | garbage);
        value = 32'(below(65536));
        reg_write(a_balance(link, lq % QUEUES) | {16'(rnd()), 16'd0}, value | {16'(rnd()), 16'd0});
        reg_expect(a_limit(link, lq % QUEUES), 32'(limit[lq]), $sformatf("LIMIT of %s", queue_name(lq)));
        reg_expect(a_balance(link, lq % QUEUES) | {16'(rnd()), 16'd0}, 32'(balance[lq]),
                   $sformatf("BALANCE of %s", queue_name(lq)));
      end
    end

    if (QUEUES_USED < QUEUES) begin
      note("BALANCE and LIMIT of queues that do not exist");
      for (int link = 0; link < LINKS; link++) begin
        missing = span(QUEUES_USED, QUEUES - 1);
        reg_write(a_balance(link, missing), rnd());
        reg_write(a_limit(link, missing), rnd());
        reg_expect(a_balance(link, missing), 32'd0, "BALANCE of a queue that does not exist");
        reg_expect(a_limit(link, missing), 32'd0, "LIMIT of a queue that does not exist");
      end
    end

    note("core registers with credit and release traffic paused");
    for (int link = 0; link < LINKS; link++)
      crd_auto[link] = 1'b0;
    rel_auto = 1'b0;
    wait_ports_idle(400);
    repeat (200) @(posedge clk_core);
    for (int k = 0; k < 4; k++) begin
      value = rnd();
      reg_write(A_OWN, value);
      reg_expect(A_OWN, {28'd0, value[3:0]}, "OWN_MODULE");
    end
    reg_write(A_OWN, 32'(setup_own));
    reg_write(A_CTRL, 32'd0);
    reg_expect(A_CTRL, 32'd0, "CTRL");
    reg_write(A_CTRL, 32'hFFFF_FFFF);
    reg_expect(A_CTRL, 32'd1, "CTRL");
    for (int m = 0; m < 16; m++) begin
      value = rnd();
      reg_write(a_table(m), value);
      reg_expect(a_table(m), (m < MODULES) ? (value & TABLE_MASK) : 32'd0, $sformatf("MODULE_TABLE[%0d]", m));
    end
    for (int m = 0; m < 16; m++)
      reg_write(a_table(m), table_entry(m));
    traffic_random(30, 60);

    note("ERROR responses");
    for (int size = 0; size < 8; size++) begin
      if (size == int'(WORD))
        continue;
      ahb_access(A_OWN, 1'b0, 32'd0, 3'(size), data, resp);
      ahb_access(A_OWN, 1'b1, 32'(setup_own) ^ 32'd5, 3'(size), data, resp);
      ahb_access(a_balance(0, lq % QUEUES), 1'b1, 32'd12345, 3'(size), data, resp);
    end
    reg_expect(A_OWN, 32'(setup_own), "OWN_MODULE after writes with a bad hsize");
    unmapped = '{32'h0014, 32'h003C, 32'h00A8, 32'h00FC, 32'h0200, 32'h0FFC, 32'h3000, 32'h7FFC, 32'hFFFC, 32'h0001,
                 32'h0006, 32'h100E, 32'h1003};
    for (int link = 0; link < LINKS; link++)
      unmapped.push_back(a_counter(link, span(C_PARITY + 1, 7)));
    foreach (unmapped[k]) begin
      ahb_access(unmapped[k] | {16'(rnd()), 16'd0}, 1'b0, 32'd0, WORD, data, resp);
      ahb_access(unmapped[k], 1'b1, rnd(), WORD, data, resp);
    end

    note("IDLE, BUSY and unselected transfers");
    ahb_post(A_OWN, 1'b1, 32'd9, WORD, IDLE, 1'b1, 1'b0, tags[0]);
    ahb_post(A_OWN, 1'b1, 32'd9, WORD, BUSY, 1'b1, 1'b0, tags[1]);
    ahb_post(A_OWN, 1'b1, 32'(setup_own) ^ 32'd3, WORD, NONSEQ, 1'b0, 1'b0, tags[2]);
    ahb_wait(tags[2]);
    reg_expect(A_OWN, 32'(setup_own), "OWN_MODULE after IDLE, BUSY and unselected writes");

    note("back-to-back transfers");
    addresses[0] = A_ID;
    addresses[1] = A_OWN;
    addresses[2] = A_STATUS;
    addresses[3] = a_table(0);
    addresses[4] = A_CONFIG;
    addresses[5] = a_limit(0, lq % QUEUES);
    addresses[6] = A_CTRL;
    addresses[7] = A_ID;
    expected[0] = ID_VALUE;
    expected[1] = 32'(own_module);
    expected[2] = 32'd1;
    expected[3] = {table_valid[0], 24'd0, table_peer[0], 1'b0, table_link[0]};
    expected[4] = 32'(MODULES);
    expected[5] = 32'(limit[lq_of(0, lq % QUEUES)]);
    expected[6] = 32'd1;
    expected[7] = ID_VALUE;
    for (int k = 0; k < 8; k++)
      ahb_post(addresses[k], 1'b0, 32'd0, WORD, k == 4 ? SEQ : NONSEQ, 1'b1, 1'b0, tags[k]);
    for (int k = 0; k < 8; k++) begin
      ahb_wait(tags[k]);
      if (result_resp[tags[k] % 256] != OKAY || result_data[tags[k] % 256] != expected[k])
        fail($sformatf("back-to-back read of %h gave %h, expected %h", addresses[k], result_data[tags[k] % 256],
                       expected[k]));
    end
    background_start();
    run_cycles(600, "register reads under traffic");
    $display("FIGURE ahb_access_cycles %0d", worst_core_access);
    quiesce();
  endtask

  function automatic int claim_queue(input int link, input int queue);
    qmode[lq_of(link, queue)] = DIRECTED;
    return lq_of(link, queue);
  endfunction

  // core_reset
  longint first_enq [LINKS];
  longint first_crd [LINKS];
  longint first_rel = -1;
  bit watch_first = 1'b0;

  always @(posedge clk_core)
    if (watch_first && !core_window()) begin
      for (int link = 0; link < LINKS; link++) begin
        if (first_enq[link] < 0 && enq_ready[link]) begin
          first_enq[link] = cyc;
          if (!enq_valid[link])
            fail($sformatf("enq%0d had no request ready when it first accepted", link));
        end
        if (first_crd[link] < 0 && crd_ready[link]) begin
          first_crd[link] = cyc;
          if (!crd_valid[link])
            fail($sformatf("crd%0d had no word ready when it first accepted", link));
        end
      end
      if (first_rel < 0 && rel_ready) begin
        first_rel = cyc;
        if (!rel_valid)
          fail("rel had no event ready when it first accepted");
      end
    end

  task automatic test_core_reset();
    int length;
    int first_tag;
    int clear_tag;
    int lq;
    real rise_ns;
    logic [31:0] data;
    int resp;
    int tag;
    rel_item_t event_item;
    configure(3, 1, 6, 0);
    start_up();
    traffic_random(40, 60);
    credit_target = 1500;
    for (int iteration = 0; iteration < 2; iteration++) begin
      length = iteration == 0 ? 4 : 48;
      run_cycles(500, "traffic");
      for (int link = 0; link < LINKS; link++) begin
        enq_pct[link] = 100;
        crd_pct[link] = 100;
        first_enq[link] = -1;
        first_crd[link] = -1;
      end
      rel_pct = 100;
      first_rel = -1;
      note($sformatf("rst_core_n low for %0d cycles", length));
      fork
        core_reset_pulse(length);
        if (length > 20) begin
          repeat (20) @(posedge clk_core);
          ahb_post(A_OWN, 1'b0, 32'd0, WORD, NONSEQ, 1'b1, 1'b0, tag);
          ahb_wait(tag);
          if (result_resp[tag % 256] != ERROR || result_cycles[tag % 256] > 3)
            fail($sformatf("OWN_MODULE during the core reset gave %s after %0d hclk cycles, expected ERROR without waiting",
                           result_resp[tag % 256] == OKAY ? "OKAY" : "ERROR", result_cycles[tag % 256]));
          ahb_access(A_STATUS, 1'b0, 32'd0, WORD, data, resp);
          if (resp != OKAY || data[0])
            fail($sformatf("STATUS during the core reset reads %h", data));
          reg_expect(A_ID, ID_VALUE, "ID during the core reset");
        end
      join
      rise_ns = $realtime;
      watch_first = 1'b1;

      // park a word and an event at the closed ports
      for (int port = 0; port < LINKS; port++)
        push_credit(port, lq_of(port, free_list[port][0]), span(1, 4095), 1'b0);
      event_item.module_id = 4'(module_on(below(LINKS)));
      event_item.class_id = 3'(below(CLASSES));
      event_item.count = 8'(span(1, 255));
      rel_items.push_back(event_item);

      // access in the first hclk cycle and during the clear
      ahb_post(A_CTRL, 1'b0, 32'd0, WORD, NONSEQ, 1'b1, 1'b1, first_tag);
      repeat (60) @(posedge clk_core);
      ahb_post(A_OWN, 1'b0, 32'd0, WORD, NONSEQ, 1'b1, 1'b0, clear_tag);
      ahb_wait(first_tag);
      if (result_resp[first_tag % 256] == OKAY) begin
        note($sformatf("access in the first hclk cycle after the reset waited %0d cycles and read %h",
                       result_cycles[first_tag % 256], result_data[first_tag % 256]));
        if (result_data[first_tag % 256] != 32'd0)
          fail($sformatf("CTRL read after the core reset gave %h", result_data[first_tag % 256]));
      end else begin
        note($sformatf("access in the first hclk cycle after the reset got ERROR after %0d cycles",
                       result_cycles[first_tag % 256]));
      end
      ahb_wait(clear_tag);
      if (result_resp[clear_tag % 256] != OKAY || result_data[clear_tag % 256] != 32'd0)
        fail($sformatf("OWN_MODULE read during the RAM clear gave %s %h, expected OKAY 0",
                       result_resp[clear_tag % 256] == OKAY ? "OKAY" : "ERROR", result_data[clear_tag % 256]));
      if (result_end[clear_tag % 256] < rise_ns + CLEAR_MIN * core_period)
        fail($sformatf("OWN_MODULE read during the RAM clear completed %0.1f ns after the reset, before the clear could end",
                       result_end[clear_tag % 256] - rise_ns));
      wait_core_ready();

      // check reset values
      reg_expect(A_CTRL, 32'd0, "CTRL after the core reset");
      reg_expect(A_OWN, 32'd0, "OWN_MODULE after the core reset");
      for (int k = 0; k < 3; k++) begin
        int m;
        m = below(16);
        reg_expect(a_table(m), 32'd0, $sformatf("MODULE_TABLE[%0d] after the core reset", m));
      end
      for (int link = 0; link < LINKS; link++)
        counter_check(a_counter(link, below(C_PARITY + 1)), 1'b0);
      counter_check(a_crd_discard(below(LINKS)), 1'b0);
      counter_check(A_REL_DISCARD, 1'b0);
      lq = lq_of(below(LINKS), 0);
      lq = lq_of(lq / QUEUES, ample_list[lq / QUEUES][0]);
      reg_expect(a_balance(lq / QUEUES, lq % QUEUES), 32'd0, "BALANCE after the core reset");
      reg_expect(a_limit(lq / QUEUES, lq % QUEUES), 32'd0, "LIMIT after the core reset");
      start_up();
      repeat (20) @(posedge clk_core);
      watch_first = 1'b0;
      for (int link = 0; link < LINKS; link++) begin
        if (first_enq[link] < 0)
          fail($sformatf("enq%0d did not accept after the core reset", link));
        else if (first_enq[link] - core_rise_cyc > CLEAR_CYCLES)
          fail($sformatf("enq%0d_ready rose %0d cycles after rst_core_n, beyond the %0d-cycle RAM clear", link,
                         first_enq[link] - core_rise_cyc, CLEAR_CYCLES));
        if (first_crd[link] < 0)
          fail($sformatf("crd%0d did not accept after CTRL.CORE_ENABLE", link));
      end
      note($sformatf("enq0 first accepted %0d cycles after the reset ended, crd0 %0d, rel %0d",
                     first_enq[0] - core_rise_cyc, first_crd[0] - core_rise_cyc, first_rel - core_rise_cyc));
      traffic_random(40, 60);
    end
    run_cycles(500, "traffic");
    quiesce();
  endtask

  // ahb_reset
  task automatic wait_data_phase(input int tag, input int cycles);
    for (int k = 0; k < 2000; k++) begin
      if (cycles == 0 && address_busy && int'(address_phase.tag) == (tag & 16'hFFFF))
        return;
      if (data_busy && int'(data_phase.tag) == (tag & 16'hFFFF) && data_cycles >= cycles)
        return;
      if (ahb_completed > tag)
        return;
      @(posedge hclk);
    end
  endtask

  // a value that differs from two others in the bits of mask
  function automatic logic [31:0] differing_value(input logic [31:0] mask, input logic [31:0] first,
                                                  input logic [31:0] second);
    logic [31:0] value;
    do
      value = rnd();
    while ((value & mask) == (first & mask) || (value & mask) == (second & mask));
    return value;
  endfunction

  // longest read after a cut
  int cut_read_worst = 0;

  // Cut a core write with hresetn between its address-phase edge and its
  // first data edge. A master in reset drops its transfer at once and no
  // longer drives its write data, so hwdata takes a value that nobody wrote.
  task automatic first_cycle_cut(input logic [31:0] addr, input logic [31:0] mask, input logic [31:0] old_value,
                                 input logic [31:0] new_value, input string what, output logic [31:0] data);
    logic [31:0] floating;
    real offset;
    int tag;
    int read_tag;
    floating = differing_value(mask, old_value, new_value);
    ahb_post(addr, 1'b1, new_value, WORD, NONSEQ, 1'b1, 1'b0, tag);
    while (!(address_busy && int'(address_phase.tag) == (tag & 16'hFFFF)))
      @(negedge hclk);

    // reset inside the first data cycle
    @(posedge hclk);
    offset = span(1, 999) * ahb_period / 1000.0;
    #(offset);
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwdata = floating;
    repeat (4) @(posedge hclk);
    #(offset + 0.001);
    hresetn = 1'b1;
    ahb_rise_ns = $realtime;
    if (result_resp[tag % 256] != LOST || result_cycles[tag % 256] != 0)
      fail($sformatf("hresetn did not cut the write to %s in its first data cycle", what));

    // read back after the slave settles
    ahb_settle();
    ahb_post(addr, 1'b0, 32'd0, WORD, NONSEQ, 1'b1, 1'b0, read_tag);
    ahb_wait(read_tag);
    data = result_data[read_tag % 256];
    if (result_cycles[read_tag % 256] > cut_read_worst)
      cut_read_worst = result_cycles[read_tag % 256];
    if (result_resp[read_tag % 256] != OKAY)
      fail($sformatf("%s read after hresetn got ERROR", what));
    else if (data != (old_value & mask) && data != (new_value & mask))
      fail($sformatf("%s reads %h after hresetn cut a write of %h in its first data cycle, %0.3f ns after the address phase; expected the old value %h or the written %h, hwdata in reset was %h",
                     what, data, new_value, offset, old_value & mask, new_value & mask, floating));
    note($sformatf("%s: hresetn %0.3f ns into the first data cycle of a write of %h, old %h, read %h", what, offset,
                   new_value, old_value & mask, data));
  endtask

  task automatic test_ahb_reset();
    int lq;
    int other;
    int tag;
    int first_tag;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int resp;
    int module_id;
    configure(3, 1, 6, 0);
    lq = claim(below(LINKS), 0);
    other = claim(below(LINKS), 0);
    start_up();
    traffic_random(40, 60);
    credit_target = 1500;
    run_cycles(300, "traffic");

    // reset during a core read
    note("hresetn for 4 cycles during a core register read");
    reg_write(a_balance(other / QUEUES, other % QUEUES), 32'd4321);
    ahb_post(a_counter(below(LINKS), C_ENQ), 1'b0, 32'd0, WORD, NONSEQ, 1'b1, 1'b0, tag);
    wait_data_phase(tag, span(1, 4));
    ahb_reset_pulse(4);
    // address phases at the second and fourth edges after the reset
    ahb_post(a_balance(lq / QUEUES, lq % QUEUES), 1'b1, 32'd777, WORD, NONSEQ, 1'b1, 1'b1, first_tag);
    ahb_post(32'd0, 1'b0, 32'd0, WORD, IDLE, 1'b0, 1'b1, tag);
    ahb_post(A_ID, 1'b0, 32'd0, WORD, NONSEQ, 1'b1, 1'b0, tag);
    ahb_wait(tag);
    if (result_resp[first_tag % 256] != OKAY || result_cycles[first_tag % 256] != 1)
      fail($sformatf("a write in the first hclk cycle after hresetn got %s after %0d cycles, expected to be ignored",
                     result_resp[first_tag % 256] == OKAY ? "OKAY" : "ERROR", result_cycles[first_tag % 256]));
    if (result_data[tag % 256] != ID_VALUE)
      fail($sformatf("ID read at the fourth hclk edge after hresetn gave %h", result_data[tag % 256]));
    ahb_access(a_balance(lq / QUEUES, lq % QUEUES), 1'b0, 32'd0, WORD, data, resp);
    if (data != 32'(balance[lq]))
      fail($sformatf("BALANCE after a write of 777 in the first cycle after hresetn reads %0d, expected %0d", data,
                     balance[lq]));
    reg_expect(a_balance(other / QUEUES, other % QUEUES), 32'd4321, "BALANCE read after hresetn");
    reg_expect(A_OWN, 32'(setup_own), "OWN_MODULE after hresetn");
    reg_expect(A_STATUS, 32'd1, "STATUS after hresetn");
    run_cycles(300, "traffic");

    // access during the reset
    note("hresetn for 20 cycles with an access presented");
    fork
      ahb_reset_pulse(20);
      begin
        repeat (10) @(posedge hclk);
        ahb_ignore_reset = 1'b1;
        ahb_post(a_balance(lq / QUEUES, lq % QUEUES), 1'b1, 32'd555, WORD, NONSEQ, 1'b1, 1'b1, tag);
        ahb_post(A_ID, 1'b0, 32'd0, WORD, NONSEQ, 1'b1, 1'b1, first_tag);
        ahb_wait(first_tag);
        ahb_ignore_reset = 1'b0;
        if (result_cycles[tag % 256] != 1 || result_cycles[first_tag % 256] != 1 || result_data[first_tag % 256] != 32'd0)
          fail($sformatf("transfers during hresetn took %0d and %0d cycles, read %h, expected no effect and zero",
                         result_cycles[tag % 256], result_cycles[first_tag % 256], result_data[first_tag % 256]));
      end
    join
    ahb_settle();
    reg_expect(a_balance(lq / QUEUES, lq % QUEUES), 32'(balance[lq]), "BALANCE after a write during hresetn");

    // Reset in each cycle of a core write. A write that hresetn cuts in its
    // first data cycle keeps the old value, in its second it keeps the old
    // value or takes the written one, and from its third on it completes.
    // wait_data_phase reads data_cycles before the master counts that edge,
    // so hresetn falls in data cycle k + 3, or k + 2 where a simulator runs
    // the master first. Every cut here is in the third data cycle or later.
    for (int k = 1; k <= 8; k++) begin
      old_value = 32'(balance[lq]);
      new_value = 32'(span(1, 65535));
      note($sformatf("hresetn %0d cycles into a BALANCE write", k));
      ahb_post(a_balance(lq / QUEUES, lq % QUEUES), 1'b1, new_value, WORD, NONSEQ, 1'b1, 1'b0, tag);
      wait_data_phase(tag, k);
      ahb_reset_pulse(4);
      ahb_settle();
      ahb_access(a_balance(lq / QUEUES, lq % QUEUES), 1'b0, 32'd0, WORD, data, resp);
      if (data != new_value)
        fail($sformatf("BALANCE after hresetn during a write of %0d reads %0d, previous value %0d; the core side must complete a write in flight",
                       new_value, data, old_value));
      write_value[lq] = int'(data);
      apply_write(lq);
      run_cycles(100, "traffic");
    end

    // hresetn in the first data cycle of a write to each core register
    note("hresetn in the first data cycle of BALANCE and LIMIT writes");
    for (int k = 0; k < 8; k++) begin
      old_value = 32'(balance[lq]);
      new_value = differing_value(32'h0000_FFFF, old_value, old_value);
      first_cycle_cut(a_balance(lq / QUEUES, lq % QUEUES), 32'h0000_FFFF, old_value, new_value,
                      $sformatf("BALANCE of %s", queue_name(lq)), data);
      write_value[lq] = int'(data[15:0]);
      apply_write(lq);
      old_value = 32'(limit[other]);
      new_value = differing_value(32'h0000_FFFF, old_value, old_value);
      first_cycle_cut(a_limit(other / QUEUES, other % QUEUES), 32'h0000_FFFF, old_value, new_value,
                      $sformatf("LIMIT of %s", queue_name(other)), data);
      model_write(a_limit(other / QUEUES, other % QUEUES), data);
    end

    // Pause credit and release traffic, as grant and credit words follow
    // OWN_MODULE and MODULE_TABLE. CTRL is cut with the core enabled and
    // disabled in turn, so both values of its one bit are seen.
    note("hresetn in the first data cycle of CTRL, OWN_MODULE and MODULE_TABLE writes");
    for (int link = 0; link < LINKS; link++)
      crd_auto[link] = 1'b0;
    rel_auto = 1'b0;
    wait_ports_idle(400);
    repeat (200) @(posedge clk_core);
    for (int k = 0; k < 8; k++) begin
      if (core_enable != (k % 2 == 0))
        reg_write(A_CTRL, 32'(k % 2 == 0));
      old_value = 32'(core_enable);
      new_value = rnd();
      new_value[0] = old_value[0];
      enable_done_cyc = -1;
      first_cycle_cut(A_CTRL, 32'd1, old_value, new_value, "CTRL", data);
      model_write(A_CTRL, data);
      old_value = 32'(own_module);
      new_value = differing_value(32'h0000_000F, old_value, old_value);
      first_cycle_cut(A_OWN, 32'h0000_000F, old_value, new_value, "OWN_MODULE", data);
      model_write(A_OWN, data);
      module_id = below(MODULES);
      old_value = {table_valid[module_id], 24'd0, table_peer[module_id], 1'b0, table_link[module_id]};
      new_value = differing_value(TABLE_MASK, old_value, old_value);
      first_cycle_cut(a_table(module_id), TABLE_MASK, old_value, new_value, $sformatf("MODULE_TABLE[%0d]", module_id),
                      data);
      model_write(a_table(module_id), data);
    end
    note($sformatf("the first read after each hresetn took up to %0d hclk cycles", cut_read_worst));

    // restore the configuration
    if (own_module != setup_own)
      reg_write(A_OWN, 32'(setup_own));
    for (int m = 0; m < MODULES; m++)
      if ({table_valid[m], 24'd0, table_peer[m], 1'b0, table_link[m]} != table_entry(m))
        reg_write(a_table(m), table_entry(m));
    reg_write(A_CTRL, 32'd1);
    traffic_random(40, 60);
    reg_expect(A_STATUS, 32'd1, "STATUS after hresetn");
    background_start();
    run_cycles(500, "traffic");
    quiesce();
  endtask

  // both_resets
  task automatic test_both_resets();
    int lq;
    int tag;
    int length;
    int core_span;
    int mode;
    int outcome [3];
    string which;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] expected;
    real rise_ns;
    int resp;
    configure(1, 0, 4, 0);
    lq = claim(below(LINKS), 0);
    start_up();
    traffic_random(30, 60);
    credit_target = 800;

    // time an undisturbed core write
    reg_write(a_balance(lq / QUEUES, lq % QUEUES), 32'd100);
    length = 0;
    for (int k = 0; k < 4; k++) begin
      ahb_post(a_balance(lq / QUEUES, lq % QUEUES), 1'b1, 32'd100, WORD, NONSEQ, 1'b1, 1'b0, tag);
      ahb_wait(tag);
      length = result_cycles[tag % 256] > length ? result_cycles[tag % 256] : length;
    end
    note($sformatf("a core register write takes up to %0d hclk cycles", length));

    // AHB reset alone, and both resets with the core reset one hclk cycle
    // ahead, together or one behind, in each hclk cycle of a core write
    for (int k = 0; k <= length; k++) begin
      for (mode = 1; mode < 3; mode++) begin
        run_cycles(span(20, 80), "traffic");
        old_value = 32'(balance[lq]);
        new_value = 32'(span(1, 65535));
        if (mode == 1)
          which = "AHB reset";
        else if (k % 3 == 0)
          which = "core and AHB resets together";
        else if (k % 3 == 1)
          which = "core reset, then AHB reset one hclk cycle later,";
        else
          which = "AHB reset, then core reset one hclk cycle later,";
        note($sformatf("%s %0d cycles into a BALANCE write", which, k));
        if (mode == 2)
          write_pending[lq] = 1'b0;
        ahb_post(a_balance(lq / QUEUES, lq % QUEUES), 1'b1, new_value, WORD, NONSEQ, 1'b1, 1'b1, tag);
        wait_data_phase(tag, k);
        fork
          if (mode == 2) begin
            if (k % 3 == 2)
              @(posedge hclk);
            core_reset_pulse(4);
          end
          begin
            if (mode == 2 && k % 3 == 1)
              @(posedge hclk);
            ahb_reset_pulse(4);
          end
        join
        ahb_wait(tag);
        ahb_settle();
        if (mode == 2) begin
          start_up();
          old_value = 32'd0;
        end
        ahb_access(a_balance(lq / QUEUES, lq % QUEUES), 1'b0, 32'd0, WORD, data, resp);
        // An AHB reset drops only the answer of a write in flight. A core reset
        // clears the balance unless the write reached the core after the clear.
        if (resp != OKAY)
          fail($sformatf("BALANCE read after the reset got ERROR"));
        else if (!(data == new_value || (data == old_value && (mode != 1 || k == 0))))
          fail($sformatf("BALANCE after the reset reads %0d, expected %s%0d", data,
                         mode == 1 && k > 0 ? "the write of " : $sformatf("%0d or the write of ", old_value), new_value));
        write_value[lq] = int'(data);
        apply_write(lq);
      end
    end

    // Core reset alone in each clk_core cycle of a core write, and the write
    // started in each of the 16 clk_core cycles after the reset starts. Traffic
    // stops here, so that no start-up is needed between the resets. A write
    // that the core finished before the reset is cleared with the RAMs, one
    // that met the core in reset gets an ERROR, and one that reached the core
    // after the reset waits for the RAM clear and then takes effect.
    traffic_off();
    wait_ports_idle(400);
    core_span = int'($ceil(length * ahb_period / core_period)) + 2;
    note($sformatf("core reset alone from 16 clk_core cycles before a BALANCE write to %0d cycles into it", core_span));
    outcome = '{default: 0};
    for (int k = -16; k <= core_span; k++) begin
      new_value = 32'(span(1, 65535));
      if (k < 0) begin
        fork
          core_reset_pulse(4);
          begin
            repeat (-k) @(posedge clk_core);
            ahb_post(a_balance(lq / QUEUES, lq % QUEUES), 1'b1, new_value, WORD, NONSEQ, 1'b1, 1'b1, tag);
          end
        join
      end else begin
        ahb_post(a_balance(lq / QUEUES, lq % QUEUES), 1'b1, new_value, WORD, NONSEQ, 1'b1, 1'b1, tag);
        wait_data_phase(tag, 0);
        repeat (k) @(posedge clk_core);
        core_reset_pulse(4);
      end
      rise_ns = $realtime;
      ahb_wait(tag);
      wait_core_ready();
      if (result_resp[tag % 256] != OKAY) begin
        expected = 32'd0;
        outcome[1]++;
      end else if (result_end[tag % 256] > rise_ns + CLEAR_MIN * core_period) begin
        expected = new_value;
        outcome[2]++;
      end else begin
        expected = 32'd0;
        outcome[0]++;
      end
      ahb_access(a_balance(lq / QUEUES, lq % QUEUES), 1'b0, 32'd0, WORD, data, resp);
      if (resp != OKAY || data != expected)
        fail($sformatf("core reset %0d clk_core cycles into a BALANCE write of %0d: the write got %s after %0d hclk cycles, the read %s %0d, expected %0d",
                       k, new_value, result_resp[tag % 256] == OKAY ? "OKAY" : "ERROR", result_cycles[tag % 256],
                       resp == OKAY ? "OKAY" : "ERROR", data, expected));
      write_value[lq] = int'(data);
      apply_write(lq);
    end
    note($sformatf("writes finished before the core reset %0d, answered ERROR %0d, finished after the RAM clear %0d",
                   outcome[0], outcome[1], outcome[2]));
    if (outcome[0] == 0 || outcome[1] == 0 || outcome[2] == 0)
      fail("the core reset did not meet a core write in each of its three stages");

    start_up();
    traffic_random(30, 60);
    run_cycles(300, "traffic");
    quiesce();
  endtask

  // errors
  task automatic test_errors();
    int stuck;
    int over;
    int hog;
    int link;
    int invalid;
    logic [31:0] good;
    logic [31:0] word;
    crd_item_t item;
    rel_item_t event_item;
    logic [31:0] data;
    int port;
    longint low_cycles;
    logic [31:0] clipped [4];
    configure(2, 1, 4, 3);
    stuck = claim(below(LINKS), 65535);
    over = claim(below(LINKS), 1000);
    hog = claim(below(LINKS), 65535);
    start_up();
    traffic_random(30, 60);
    credit_target = 1000;
    rel_invalid_pct = 10;
    crd_bad_pct = 5;

    // aim bad credit words at a waiting queue, on a link with no other enqueues
    note($sformatf("bad credit words for %s", queue_name(stuck)));
    enq_auto[stuck / QUEUES] = 1'b0;
    deq_ready_pct[stuck / QUEUES] = 100;
    send_enqueue(stuck, 50);
    repeat (30) @(posedge clk_core);
    good = make_word(setup_own, 4'((stuck % QUEUES) / CLASSES), 3'(stuck / QUEUES), 3'((stuck % QUEUES) % CLASSES), 12'd50);
    item.counted = 1'b0;
    item.target = 10'd0;
    item.amount = 12'd0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      item.word = good ^ (32'd1 << bit_index);
      crd_items[bit_index % LINKS].push_back(item);
    end
    for (int bit_index = 1; bit_index <= 5; bit_index++) begin
      word = good;
      word[bit_index] = 1'b1;
      word[0] = 1'b0;
      word[0] = ^word;
      item.word = word;
      crd_items[bit_index % LINKS].push_back(item);
    end
    for (int k = 1; k < 16; k++) begin
      word = good;
      word[31:28] = setup_own ^ 4'(k);
      word[0] = 1'b0;
      word[0] = ^word;
      item.word = word;
      crd_items[k % LINKS].push_back(item);
    end
    if (MODULES < 16) begin
      for (int m = MODULES; m < 16; m++) begin
        word = good;
        word[27:24] = 4'(m);
        word[0] = 1'b0;
        word[0] = ^word;
        item.word = word;
        crd_items[m % LINKS].push_back(item);
      end
    end
    item.word = make_word(setup_own, 4'((stuck % QUEUES) / CLASSES), 3'(stuck / QUEUES), 3'((stuck % QUEUES) % CLASSES),
                          12'd0);
    crd_items[below(LINKS)].push_back(item);
    repeat (200) @(posedge clk_core);
    if (fifo_desc[stuck].size() != 1)
      fail($sformatf("%s was served after bad credit words", queue_name(stuck)));
    reg_expect(a_balance(stuck / QUEUES, stuck % QUEUES), 32'd0, "BALANCE after bad credit words");

    // free a stuck queue by a balance write, once its link is otherwise empty
    note("BALANCE write to a stuck queue");
    for (int k = 0; k < 1000 && held[stuck / QUEUES] > 1; k++)
      @(posedge clk_core);
    reg_write(a_balance(stuck / QUEUES, stuck % QUEUES), 32'd50);
    wait_empty(stuck, 60, "after a BALANCE write that covers its head");
    enq_auto[stuck / QUEUES] = 1'b1;

    // lower the limit below the balance, with other credit paused
    note($sformatf("LIMIT below BALANCE, %s", queue_name(over)));
    for (int p = 0; p < LINKS; p++)
      crd_auto[p] = 1'b0;
    wait_ports_idle(400);
    repeat (CREDIT_SETTLE) @(posedge clk_core);
    reg_read(a_counter(over / QUEUES, C_OVERFLOW), clipped[0]);
    reg_write(a_balance(over / QUEUES, over % QUEUES), 32'd500);
    reg_write(a_limit(over / QUEUES, over % QUEUES), 32'd100);
    reg_expect(a_balance(over / QUEUES, over % QUEUES), 32'd500, "BALANCE after a lower LIMIT");
    push_credit(below(LINKS), over, 10, 1'b0);
    repeat (CREDIT_SETTLE) @(posedge clk_core);
    reg_expect(a_balance(over / QUEUES, over % QUEUES), 32'd100, "BALANCE after credit above a lower LIMIT");
    reg_read(a_counter(over / QUEUES, C_OVERFLOW), clipped[1]);

    // fill the balance up to the limit exactly, then one past it
    reg_write(a_limit(over / QUEUES, over % QUEUES), 32'd150);
    push_credit(below(LINKS), over, 50, 1'b0);
    repeat (CREDIT_SETTLE) @(posedge clk_core);
    reg_expect(a_balance(over / QUEUES, over % QUEUES), 32'd150, "BALANCE after credit up to the LIMIT");
    reg_read(a_counter(over / QUEUES, C_OVERFLOW), clipped[2]);
    push_credit(below(LINKS), over, 1, 1'b0);
    repeat (CREDIT_SETTLE) @(posedge clk_core);
    reg_expect(a_balance(over / QUEUES, over % QUEUES), 32'd150, "BALANCE after credit past the LIMIT");
    reg_read(a_counter(over / QUEUES, C_OVERFLOW), clipped[3]);
    if (clipped[1] - clipped[0] != 1 || clipped[2] - clipped[1] != 0 || clipped[3] - clipped[2] != 1)
      fail($sformatf("CREDIT_OVERFLOW[%0d] rose by %0d, %0d and %0d for updates above, up to and past the limit, expected 1, 0 and 1",
                     over / QUEUES, clipped[1] - clipped[0], clipped[2] - clipped[1], clipped[3] - clipped[2]));
    for (int p = 0; p < LINKS; p++)
      crd_auto[p] = 1'b1;

    // queues and modules that do not exist
    if (MODULES < 16) begin
      note("enqueue, release and registers of modules at or above MODULES");
      for (int k = 0; k < LINKS; k++) begin
        enq_item_t missing;
        missing.queue = 7'(span(QUEUES_USED, QUEUES - 1));
        missing.desc = make_desc(below(256));
        enq_items[k].push_back(missing);
        reg_write(a_balance(k, int'(missing.queue)), 32'd99);
        reg_expect(a_balance(k, int'(missing.queue)), 32'd0, "BALANCE of a queue that does not exist");
        reg_write(a_limit(k, int'(missing.queue)), 32'd99);
        reg_expect(a_limit(k, int'(missing.queue)), 32'd0, "LIMIT of a queue that does not exist");
      end
      event_item.module_id = 4'(span(MODULES, 15));
      event_item.class_id = 3'd1;
      event_item.count = 8'd9;
      rel_items.push_back(event_item);
    end else begin
      note("MODULES is 16, so every queue number and module number exists and none can be tested as missing");
    end

    // release to an invalid table entry
    invalid = -1;
    for (int m = 0; m < MODULES; m++)
      if (!setup_valid[m])
        invalid = m;
    note($sformatf("release events for module %0d, whose table entry is not valid", invalid));
    for (int k = 0; k < 10; k++) begin
      event_item.module_id = 4'(invalid);
      event_item.class_id = 3'(below(CLASSES));
      event_item.count = 8'(span(1, 255));
      rel_items.push_back(event_item);
    end
    repeat (100) @(posedge clk_core);

    // fill a link from one queue without credit
    link = hog / QUEUES;
    note($sformatf("%s takes every descriptor of link %0d", queue_name(hog), link));
    traffic_off();
    wait_ports_idle(400);
    repeat (100) @(posedge clk_core);
    low_cycles = 0;
    for (int k = 0; k < 4 * DESCRIPTORS && low_cycles < 64; k++) begin
      if (enq_items[link].size() < 2)
        send_enqueue(hog, 1);
      @(posedge clk_core);
      low_cycles = enq_ready[link] ? 0 : low_cycles + 1;
    end
    note($sformatf("enq%0d_ready low with %0d descriptors held", link, held[link]));
    if (low_cycles < 64)
      fail($sformatf("enq%0d_ready did not stay low after %0d enqueues", link, 4 * DESCRIPTORS));
    if (held[link] < DESCRIPTORS)
      fail($sformatf("enq%0d_ready fell with only %0d of %0d descriptors held", link, held[link], DESCRIPTORS));
    enq_items[link].delete();
    port = below(LINKS);
    push_credit(port, hog, 4095, 1'b0);
    wait_empty(hog, 3 * DESCRIPTORS, "after credit returned");
    if (!enq_ready[link])
      fail($sformatf("enq%0d_ready did not recover", link));
    reg_read(a_balance(hog / QUEUES, hog % QUEUES), data);
    if (int'(data) != balance[hog])
      fail($sformatf("BALANCE of %s reads %0d, expected %0d", queue_name(hog), data, balance[hog]));
    traffic_random(30, 60);
    run_cycles(500, "traffic");
    quiesce();
  endtask

  // latency
  task automatic test_latency();
    int waiting [LINKS];
    int instant [LINKS];
    int cost;
    int port;
    configure(1, 0, 1, 0);
    for (int link = 0; link < LINKS; link++)
      waiting[link] = claim(link, 65535);
    start_up();
    traffic_off();
    for (int link = 0; link < LINKS; link++) begin
      instant[link] = lq_of(link, ample_list[link][0]);
      push_credit(link, instant[link], 4000, 1'b0);
    end
    wait_ports_idle(200);
    repeat (CREDIT_SETTLE) @(posedge clk_core);

    note("enqueue to an empty queue with credit");
    for (int link = 0; link < LINKS; link++)
      for (int trial = 0; trial < 6; trial++) begin
        probe_queue = trial % 2 == 0 ? instant[link] : lq_of(link, free_list[link][0]);
        probe_from_credit = 1'b0;
        probe_latency = -1;
        repeat (span(0, 3)) @(posedge clk_core);
        send_enqueue(probe_queue, trial % 2 == 0 ? span(1, 255) : 0);
        // wait for the port transfer, so that trials never overlap
        for (int k = 0; k < 100 && probe_start < 0 && probe_latency < 0; k++)
          @(posedge clk_core);
        if (probe_start < 0 && probe_latency < 0)
          fail($sformatf("enq%0d took no enqueue within 100 cycles", link));
        wait_empty(probe_queue, 100, "enqueue latency");
        if (probe_latency > ENQ_LATENCY_LIMIT)
          fail($sformatf("enq%0d to deq%0d took %0d cycles, the limit is %0d", link, link, probe_latency,
                         ENQ_LATENCY_LIMIT));
        worst_enq_latency = int'(probe_latency) > worst_enq_latency ? int'(probe_latency) : worst_enq_latency;
      end

    note("credit return to a waiting queue");
    for (int link = 0; link < LINKS; link++)
      for (int offset = 0; offset < LINKS; offset++) begin
        port = (link + offset) % LINKS;
        probe_queue = waiting[link];
        probe_from_credit = 1'b1;
        probe_latency = -1;
        probe_start = -1;
        cost = span(1, 200);
        send_enqueue(waiting[link], cost);
        repeat (24 + below(2)) @(posedge clk_core);
        if (fifo_desc[waiting[link]].size() != 1)
          fail($sformatf("%s was served without credit", queue_name(waiting[link])));
        push_credit(port, waiting[link], cost, 1'b0);
        wait_empty(waiting[link], 100, "credit latency");
        if (probe_latency > CREDIT_LATENCY_LIMIT)
          fail($sformatf("crd%0d to deq%0d took %0d cycles, the limit is %0d", port, link, probe_latency,
                         CREDIT_LATENCY_LIMIT));
        worst_crd_latency = int'(probe_latency) > worst_crd_latency ? int'(probe_latency) : worst_crd_latency;
      end
    probe_queue = -1;
    note($sformatf("worst enqueue to dequeue %0d cycles (limit %0d), credit return to dequeue %0d cycles (limit %0d)",
                   worst_enq_latency, ENQ_LATENCY_LIMIT, worst_crd_latency, CREDIT_LATENCY_LIMIT));
    $display("FIGURE enqueue_latency_cycles %0d", worst_enq_latency);
    $display("FIGURE credit_latency_cycles %0d", worst_crd_latency);
    quiesce();
  endtask

  // From a random start the clocks run on random flop values before each reset
  // is held for its minimum length. The overlap of the two resets depends on
  // the run, so that the three reset runs see the core reset first, the hclk
  // reset first and both at once.
  bit random_start = 1'b0;

  task automatic power_up_minimum();
    real core_fall_at;
    real ahb_fall_at;
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    clocks_on = 1'b1;
    case (test_name)
      "core_reset": begin
        core_fall_at = 6.0;
        ahb_fall_at = 6.0 + 6.0 * core_period;
      end
      "ahb_reset": begin
        core_fall_at = 9.0 + 2.0 * ahb_period;
        ahb_fall_at = 9.0;
      end
      default: begin
        core_fall_at = 7.0;
        ahb_fall_at = 7.0;
      end
    endcase
    note($sformatf("random start, rst_core_n falls at %0.1f ns and hresetn at %0.1f ns, each for its minimum length",
                   core_fall_at, ahb_fall_at));
    fork
      begin
        #(core_fall_at);
        core_reset_pulse(4);
      end
      begin
        #(ahb_fall_at);
        ahb_reset_pulse(4);
      end
    join
  endtask

  // run sequence
  real watchdog_ns = 50000.0;

  initial begin : main
    real period_argument;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", period_argument))
      core_period = period_argument;
    rng_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    for (int k = 0; k < 4; k++)
      void'(rnd());
    // hclk runs a few ps off 2.5 ns, so its phase drifts against clk_core
    ahb_period = (2500.0 + 3.0 * (seed % 8) + 1.0) / 1000.0;
    ahb_offset = ((seed * 397) % 2500) / 1000.0;
    watchdog_ns = test_name == "both_resets" ? 80000.0 : 50000.0;
    note($sformatf("seed %0d, clk_core %0.3f ns, hclk %0.3f ns", seed, core_period, ahb_period));
    random_start = $test$plusargs("verilator+rand+reset+2");
    bench_running = 1'b1;
    if (random_start) begin
      power_up_minimum();
    end else begin
      clocks_on = 1'b1;
      fork
        begin
          repeat (span(6, 12)) @(posedge clk_core);
          #(0.3);
          rst_core_n = 1'b1;
        end
        begin
          repeat (span(5, 8)) @(posedge hclk);
          #(0.7);
          hresetn = 1'b1;
          ahb_rise_ns = $realtime;
        end
      join
    end
    repeat (8) @(posedge hclk);
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "backpressure": test_backpressure();
      "credit": test_credit();
      "release": test_release();
      "remap": test_remap();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "both_resets": test_both_resets();
      "errors": test_errors();
      "latency": test_latency();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    final_checks();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin : watchdog
    wait (clocks_on);
    while ($realtime < watchdog_ns && errors < ERROR_LIMIT)
      @(posedge clk_core);
    if (errors >= ERROR_LIMIT)
      $display("%0d errors, stopping", errors);
    else
      $display("ERROR watchdog: the run did not end within %0.0f ns", watchdog_ns);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
