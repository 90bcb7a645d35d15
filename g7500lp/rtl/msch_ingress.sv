// One NoC request port: input register, deadline stamp, page clip, SRAM FIFO and regulated head.
module msch_ingress
  import msch_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [63:0] req_data,
  input  logic [15:0] now4,
  input  logic [11:0] reg_rate,
  input  logic [11:0] reg_depth,
  input  logic        reg_enable,
  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        head_pop,
  output logic        busy,
  output logic        clip_event
);

  // PAGE CLIP
  request_t   incoming;
  request_t   clipped;
  logic [6:0] last_column;
  logic       crosses_page;

  assign incoming = request_t'(req_data);
  assign last_column = {1'b0, incoming.column} + {3'b000, incoming.length};
  assign crosses_page = last_column[6];

  // A clipped request starts at column 48 or above, so 63 - column fits the low four bits of its inverse.
  always_comb begin
    clipped = incoming;
    if (crosses_page) begin
      clipped.length = ~incoming.column[3:0];
    end
  end

  // INPUT REGISTER
  logic     ready_reg;
  logic     accept;
  logic     in_valid;
  request_t in_word;
  logic     in_clock;

  assign req_ready = ready_reg & rst_n;
  assign accept = req_valid & req_ready;

  msch_clock_gate u_in_gate (
    .clk     (clk),
    .enable  (accept),
    .test_en (test_en),
    .gclk    (in_clock)
  );

  always_ff @(posedge in_clock) begin
    in_word <= clipped;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      clip_event <= 1'b0;
    end else begin
      in_valid <= accept;
      clip_event <= accept & crosses_page;
    end
  end

  // DEADLINE STAMP
  // The stamp is added behind the input register to keep the NoC input path short. The time base may
  // have advanced at the accepting edge, which its low bit shows, and one unit is then taken off.
  request_t in_stamped;
  logic     time_bit;
  logic     time_advanced;

  always_ff @(posedge clk) begin
    time_bit <= now4[0];
  end

  assign time_advanced = now4[0] ^ time_bit;

  // The unit taken off is added as all ones, in carry-save form with the other two operands.
  logic [15:0] stamp_save;
  logic [15:0] stamp_carry;
  logic [15:0] stamp_late;
  logic [15:0] stamp_budget;

  assign stamp_late = {16{time_advanced}};
  assign stamp_budget = {2'b00, in_word.budget[15:2]};
  assign stamp_save = now4 ^ stamp_budget ^ stamp_late;
  assign stamp_carry = {(now4[14:0] & stamp_budget[14:0]) | (now4[14:0] & stamp_late[14:0])
                        | (stamp_budget[14:0] & stamp_late[14:0]), 1'b0};

  always_comb begin
    in_stamped = in_word;
    in_stamped.budget = stamp_save + stamp_carry;
  end

  // FIFO POINTERS
  logic [5:0]  write_ptr;
  logic [5:0]  read_ptr;
  logic [6:0]  stored;             // words in the SRAM not yet read
  logic        read_issue;
  logic        write_ptr_clock;
  logic        read_ptr_clock;
  logic        out_valid;          // SRAM output holds a word not yet in the head
  logic        head_full;
  logic        head_load;

  assign head_load = out_valid & (~head_full | head_pop);
  assign read_issue = (stored != 7'd0) & (~out_valid | head_load);

  msch_clock_gate u_write_ptr_gate (
    .clk     (clk),
    .enable  (in_valid | ~rst_n),
    .test_en (test_en),
    .gclk    (write_ptr_clock)
  );

  msch_clock_gate u_read_ptr_gate (
    .clk     (clk),
    .enable  (read_issue | ~rst_n),
    .test_en (test_en),
    .gclk    (read_ptr_clock)
  );

  always_ff @(posedge write_ptr_clock) begin
    if (!rst_n) begin
      write_ptr <= 6'd0;
    end else begin
      write_ptr <= write_ptr + 6'd1;
    end
  end

  always_ff @(posedge read_ptr_clock) begin
    if (!rst_n) begin
      read_ptr <= 6'd0;
    end else begin
      read_ptr <= read_ptr + 6'd1;
    end
  end

  // Ready is computed a cycle ahead for the words held after this edge. Counting the input register keeps
  // one SRAM word free for a request accepted while ready is high. The read, which follows the late
  // head_pop, only selects among sums and limits formed without it.
  logic [6:0] held;
  logic [6:0] held_after_read;
  logic       room_if_read;
  logic       room_if_idle;

  assign held = stored + {6'd0, in_valid};
  assign held_after_read = held - 7'd1;
  assign room_if_read = accept ? (held <= 7'd63) : (held <= 7'd64);
  assign room_if_idle = accept ? (held <= 7'd62) : (held <= 7'd63);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= 7'd0;
      ready_reg <= 1'b1;
    end else begin
      stored <= read_issue ? held_after_read : held;
      ready_reg <= read_issue ? room_if_read : room_if_idle;
    end
  end

  // FIFO MEMORY
  logic [63:0] read_word;

  msch_sram_2p u_fifo (
    .clk     (clk),
    .test_en (test_en),
    .ren     (read_issue),
    .raddr   (read_ptr),
    .rdata   (read_word),
    .wen     (in_valid),
    .waddr   (write_ptr),
    .wdata   (in_stamped)
  );

  // HEAD REGISTER
  request_t head_word;
  logic     head_clock;

  msch_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .test_en (test_en),
    .gclk    (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_word <= request_t'(read_word);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      head_full <= 1'b0;
    end else begin
      out_valid <= read_issue | (out_valid & ~head_load);
      head_full <= head_load | (head_full & ~head_pop);
    end
  end

  // REGULATOR SETTINGS
  // The settings come from the configuration registers across the block on cfg_clk, so they are
  // registered here and the bucket arithmetic starts from a local flop.
  logic [11:0] rate;
  logic [11:0] depth;
  logic        limited;

  always_ff @(posedge clk) begin
    rate <= reg_rate;
    depth <= reg_depth;
    limited <= reg_enable;
  end

  // BANDWIDTH REGULATOR
  // The bucket counts 1/256 bursts and is signed: a full bucket lets any head pass, so a head longer than the
  // depth takes the bucket below zero and the port still keeps its rate. Eligibility of the next head is
  // registered with the head, so the arbiter sees a flop. Both outcomes of head_pop are computed, because
  // head_pop arrives late. The full test and the head's fit are signs of three-operand sums taken straight
  // from the registers in carry-save form, so neither waits for bucket plus rate.
  request_t    out_word;
  logic [20:0] bucket;
  logic [20:0] capacity;
  logic [21:0] bucket_wide;
  logic [21:0] bucket_sum;
  logic [21:0] full_save;
  logic [21:0] full_carry;
  logic [21:0] full_margin;
  logic        fills;
  logic [4:0]  head_bursts;
  logic [13:0] both_room;
  logic [21:0] spent_save;
  logic [21:0] spent_carry;
  logic [21:0] spent_sum;
  logic        head_fits;
  logic        out_fits;
  logic        both_fit;
  logic [20:0] spent_capacity;
  logic        head_eligible;
  logic        eligible_next;
  logic [20:0] bucket_next;

  function automatic logic [21:0] save_bits(logic [21:0] a, logic [21:0] b, logic [21:0] c);
    save_bits = a ^ b ^ c;
  endfunction

  function automatic logic [21:0] carry_bits(logic [21:0] a, logic [21:0] b, logic [21:0] c);
    carry_bits = {(a[20:0] & b[20:0]) | (a[20:0] & c[20:0]) | (b[20:0] & c[20:0]), 1'b0};
  endfunction

  assign out_word = request_t'(read_word);
  assign capacity = {1'b0, depth, 8'd0};
  assign head_bursts = {1'b0, head_word.length} + 5'd1;
  assign bucket_wide = {bucket[20], bucket};

  // bucket + rate >= capacity, as bucket + rate - capacity >= 0, so the bucket is full after this cycle
  assign full_save = save_bits(bucket_wide, {10'd0, rate}, ~{1'b0, capacity});
  assign full_carry = carry_bits(bucket_wide, {10'd0, rate}, ~{1'b0, capacity}) | 22'd1;
  assign full_margin = full_save + full_carry;
  assign fills = ~full_margin[21];

  // bucket + rate - 256 * head_bursts, whose sign tells whether the bucket holds the head.
  // The third operand is -256 * (length + 1), which is the inverted length shifted up.
  assign spent_save = save_bits(bucket_wide, {10'd0, rate}, {~{10'd0, head_word.length}, 8'd0});
  assign spent_carry = carry_bits(bucket_wide, {10'd0, rate}, {~{10'd0, head_word.length}, 8'd0});
  assign spent_sum = spent_save + spent_carry;
  assign head_fits = fills | ~spent_sum[21];

  // The next head comes from the SRAM late in the cycle. Room for it, alone or after the current head,
  // is formed from registers, so only a compare with its length follows the read. Below capacity the
  // room after the head is the spent sum in whole bursts.
  assign bucket_sum = bucket_wide + {10'd0, rate};
  assign both_room = fills ? ({2'b00, depth} - {9'd0, head_bursts}) : spent_sum[21:8];
  assign out_fits = fills | (~bucket_sum[21] & (bucket_sum[20:8] > {9'd0, out_word.length}));
  assign both_fit = ~both_room[13] & (both_room[12:0] > {9'd0, out_word.length});
  assign spent_capacity = capacity - {8'd0, head_bursts, 8'd0};

  always_comb begin
    if (!limited) begin
      eligible_next = 1'b1;
    end else if (head_full & ~head_pop) begin
      eligible_next = head_fits;
    end else if (head_full) begin
      eligible_next = both_fit;
    end else begin
      eligible_next = out_fits;
    end
  end

  always_comb begin
    if (!limited) begin
      bucket_next = capacity;
    end else if (!head_pop) begin
      bucket_next = fills ? capacity : bucket_sum[20:0];
    end else if (fills) begin
      bucket_next = spent_capacity;
    end else begin
      bucket_next = spent_sum[20:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_eligible <= 1'b0;
    end else begin
      head_eligible <= eligible_next;
    end
  end

  // An unregulated port holds its bucket at capacity, so the bucket is clocked only while the port is
  // regulated or its bucket still has to reach capacity.
  logic bucket_clk;

  msch_clock_gate u_bucket_gate (
    .clk     (clk),
    .enable  (~rst_n | limited | (bucket != capacity)),
    .test_en (test_en),
    .gclk    (bucket_clk)
  );

  always_ff @(posedge bucket_clk) begin
    bucket <= rst_n ? bucket_next : capacity;
  end

  // OUTPUTS
  assign head_valid = head_full & head_eligible;
  assign head_data = head_word;
  assign busy = in_valid | (stored != 7'd0) | out_valid | head_full;

endmodule
