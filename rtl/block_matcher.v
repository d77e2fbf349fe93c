// Block matcher

module block_matcher #(
  parameter LANES = 2
) (
  input  wire          clk,
  input  wire          rst,
  input  wire          check_enable,
  input  wire          phase,

  input  wire [6:0]    cfg_stripes,
  input  wire [7:0]    cfg_block_rows,
  input  wire [20:0]   cfg_sad_thresh,

  input  wire          tok_go,
  input  wire          tok_in,
  input  wire [12:0]   tok_in_y,
  input  wire [6:0]    tok_in_k,
  input  wire [5:0]    tok_in_slot,
  input  wire          tok_lane,
  input  wire [12:0]   tok_lane_y,
  input  wire [5:0]    tok_j,

  input  wire          cur_valid,
  input  wire [12:0]   cur_pixel,
  input  wire [5:0]    cur_bx,
  input  wire [11:0]   cur_by,

  output reg  [3:0]    ref_rd_en,
  output reg  [31:0]   ref_rd_addr,
  input  wire [127:0]  ref_rd_data,
  input  wire [9:0]    ref_rows_done,
  input  wire [4:0]    ref_row_words,

  output reg           odd_line_ready,
  output wire [5:0]    vx,
  output wire [5:0]    vy,
  output wire          poor
);

  // Candidates in a row, stream words of a window, window length
  localparam integer N = 8 * LANES;
  localparam integer STREAM = (LANES == 2) ? 7 : 3;
  localparam integer LENGTH = 18;
  localparam integer DEPTH = 4;
  localparam integer BASE_MAX = 17 - N;
  localparam integer HALF = N / 2;

  integer b;
  integer q;
  integer d;
  integer e;
  integer m;

  // clamp of small signed values
  function [6:0] clamp;
    input [6:0] value;
    input [6:0] low;
    input [6:0] high;
    begin
      if ($signed(value) < $signed(low))
        clamp = low;
      else if ($signed(value) > $signed(high))
        clamp = high;
      else
        clamp = value;
    end
  endfunction

  // order of two scan entries, the first wins a tie
  function better;
    input        valid_a;
    input [20:0] sad_a;
    input        valid_b;
    input [20:0] sad_b;
    begin
      better = valid_a & (~valid_b | (sad_a <= sad_b));
    end
  endfunction

  wire [11:0] half_height = {cfg_block_rows, 4'd0};
  wire [11:0] last_row = half_height - 12'd1;
  wire [6:0]  last_stripe = cfg_stripes - 7'd1;

  // Register the reset next to the unit, so that its net starts at a local
  // flop and never sets the period. The unit leaves reset one cycle late.
  reg reset;

  always @(posedge clk)
    reset <= rst;

  // ------------------------------------------------------------------
  // picked vectors, in binned units
  // The tables below have one entry for each of the three blocks, and a
  // block index of 3 reads block 2. Each read splits the index into its two
  // bits, so that no index can pass the end of a table.
  reg [4:0]  pick_x [0:2];
  reg [4:0]  pick_y [0:2];
  reg        pick_poor [0:2];

  // ------------------------------------------------------------------
  // target: the next odd line whose windows are loaded
  reg [11:0] target_by;
  reg [6:0]  target_k;
  reg [4:0]  target_slot;
  reg [9:0]  target_count;
  reg [3:0]  target_top;
  reg [3:0]  target_bottom;
  reg        target_prepared;

  // window contexts of the target and of the streaming line
  reg [4:0] next_vby [0:11];
  reg [4:0] next_slot [0:11];
  reg [3:0] next_base [0:2];
  reg [3:0] next_low [0:2];
  reg [3:0] next_high [0:2];
  reg [9:0] next_max [0:2];

  reg [4:0] line_vby [0:11];
  reg [4:0] line_slot [0:11];
  reg [3:0] line_base [0:2];
  reg [3:0] line_low [0:2];
  reg [3:0] line_high [0:2];
  reg [6:0] line_k;

  reg [2:0] busy;

  // load sequence
  localparam [1:0] LOAD_PREDICT = 2'd0;
  localparam [1:0] LOAD_ROWS = 2'd1;
  localparam [1:0] LOAD_WORDS = 2'd2;
  localparam [1:0] LOAD_DONE = 2'd3;

  reg [1:0] load_state;
  reg [1:0] load_block;
  reg [3:0] load_word;
  reg       load_landed;

  // The token comes from across the die, so its decodes are registered.
  wire odd_token = tok_go & tok_in & tok_in_y[0];

  reg advance;

  always @(posedge clk) begin
    if (reset)
      advance <= 1'b0;
    else
      advance <= odd_token & (tok_j == 6'd0);
  end

  // ------------------------------------------------------------------
  // target position and its distance to the stripe's edges
  always @(posedge clk) begin
    if (reset) begin
      target_by <= 12'd0;
      target_k <= 7'd0;
      target_slot <= 5'd0;
      target_count <= 10'd0;
      target_prepared <= 1'b0;
    end
    else if (advance) begin
      target_count <= target_count + 10'd1;
      target_prepared <= 1'b0;
      if (target_by == last_row) begin
        target_by <= 12'd0;
        if (target_k == last_stripe) begin
          target_k <= 7'd0;
          target_slot <= 5'd0;
        end
        else begin
          target_k <= target_k + 7'd1;
          target_slot <= target_slot + 5'd1;
        end
      end
      else begin
        target_by <= target_by + 12'd1;
        target_slot <= target_slot + 5'd1;
      end
    end
    else if (~target_prepared) begin
      target_prepared <= 1'b1;
    end
  end

  // set the edge distances before target_prepared rises
  always @(posedge clk) begin
    if (~target_prepared) begin
      target_top <= (target_by < 12'd8) ? target_by[3:0] : 4'd8;
      target_bottom <= (last_row - target_by < 12'd7) ? last_row[3:0] - target_by[3:0] : 4'd7;
    end
  end

  // ------------------------------------------------------------------
  // context of the block being prepared
  wire       row_zero = (target_by[11:4] == 8'd0);
  wire [4:0] predict_x = row_zero ? 5'd0 : load_block[1] ? pick_x[2] : pick_x[load_block[0]];
  wire [4:0] predict_y = row_zero ? 5'd0 : load_block[1] ? pick_y[2] : pick_y[load_block[0]];
  wire [6:0] predict_x7 = {{2{predict_x[4]}}, predict_x};
  wire [6:0] predict_y7 = {{2{predict_y[4]}}, predict_y};

  wire [6:0] base7 = clamp(predict_x7 + 7'd8 - HALF[6:0], 7'd0, BASE_MAX[6:0]);
  wire [6:0] vector_low = clamp(predict_x7 - HALF[6:0], -7'sd8, 7'd8);
  wire [6:0] vector_high = clamp(predict_x7 + HALF[6:0] - 7'd1, -7'sd8, 7'd8);
  wire [6:0] adder_low = vector_low + 7'd8 - base7;
  wire [6:0] adder_high = vector_high + 7'd8 - base7;

  reg [6:0] row_vby [0:3];
  reg [4:0] row_next_vby [0:3];
  reg [6:0] row_off [0:3];

  always @(*) begin
    for (q = 0; q < 4; q = q + 1) begin
      row_vby[q] = clamp(predict_y7 + q[6:0] - 7'd2, -7'sd8, 7'd7);
      row_next_vby[q] = load_block[1] ? next_vby[{2'b10, q[1:0]}] : next_vby[{1'b0, load_block[0], q[1:0]}];
      row_off[q] = clamp({{2{row_next_vby[q][4]}}, row_next_vby[q]},
                         -{3'd0, target_top}, {3'd0, target_bottom});
    end
  end

  wire load_busy = load_block[1] ? busy[2] : busy[load_block[0]];

  wire [9:0] row_max = target_count + {{5{row_off[3][4]}}, row_off[3][4:0]};

  always @(posedge clk) begin
    if (load_state == LOAD_PREDICT) begin
      if (target_prepared & ~load_busy) begin
        next_base[load_block] <= base7[3:0];
        next_low[load_block] <= adder_low[3:0];
        next_high[load_block] <= adder_high[3:0];
        for (q = 0; q < 4; q = q + 1)
          next_vby[load_block * 4 + q] <= row_vby[q][4:0];
      end
    end
    else if (load_state == LOAD_ROWS) begin
      next_max[load_block] <= row_max;
      for (q = 0; q < 4; q = q + 1)
        next_slot[load_block * 4 + q] <= target_slot + row_off[q][4:0];
    end
  end

  // ------------------------------------------------------------------
  // Read requests: the stream word of the pair two after the token's, else
  // a window load. Reading ahead lets a window with an odd base take its
  // next column before the pair's pixels arrive.
  wire [5:0] stream_rel = (LANES == 2) ? tok_j - 6'd2 : tok_j - 6'd6;
  wire [1:0] stream_block = (LANES == 2) ? stream_rel[4:3] : stream_rel[5:4];
  wire [3:0] stream_step = (LANES == 2) ? {1'b0, stream_rel[2:0]} : {1'b0, stream_rel[3:1]};
  wire       stream_inside = (LANES == 2) ? (tok_j >= 6'd2) & (tok_j <= 6'd25) & (stream_rel[2:0] < STREAM[2:0])
                                          : (tok_j >= 6'd6) & (tok_j <= 6'd53) & ~stream_rel[0] & (stream_rel[3:1] < STREAM[2:0]);

  reg       stream_read;
  reg [1:0] stream_block_held;
  reg [3:0] stream_step_held;

  always @(posedge clk) begin
    if (reset)
      stream_read <= 1'b0;
    else if (~phase)
      stream_read <= odd_token & stream_inside;
  end

  always @(posedge clk) begin
    if (~phase) begin
      stream_block_held <= stream_block;
      stream_step_held <= stream_step;
    end
  end

  // readiness of the next window word
  wire [3:0] load_base = load_block[1] ? next_base[2] : next_base[load_block[0]];
  wire [9:0] load_max = load_block[1] ? next_max[2] : next_max[load_block[0]];
  wire [4:0] load_first = {load_block, 3'd0} + {1'b0, load_base[3:1]};
  wire [4:0] load_address = load_first + {1'b0, load_word};
  wire [9:0] load_lead = ref_rows_done - load_max;

  // Stripe edge flags follow the configuration a cycle late, which is in
  // time, since it changes only between frames.
  reg target_low_clamp;
  reg target_high_clamp;
  reg line_low_clamp;
  reg line_high_clamp;

  always @(posedge clk) begin
    if (reset) begin
      target_low_clamp <= 1'b0;
      target_high_clamp <= 1'b0;
      line_low_clamp <= 1'b0;
      line_high_clamp <= 1'b0;
    end
    else begin
      target_low_clamp <= (target_k == 7'd0);
      target_high_clamp <= (target_k == last_stripe);
      line_low_clamp <= (line_k == 7'd0);
      line_high_clamp <= (line_k == last_stripe);
    end
  end

  wire [4:0] load_effective = (target_low_clamp & (load_address < 5'd4)) ? 5'd4
                            : (target_high_clamp & (load_address > 5'd27)) ? 5'd27 : load_address;
  wire       load_ready = ~load_lead[9] & ((load_lead != 10'd0) | (ref_row_words > load_effective));
  wire       load_read = (load_state == LOAD_WORDS) & load_ready & ~stream_read;

  // word, rows and clamp of the request
  wire [1:0] request_block = stream_read ? stream_block_held : load_block;
  wire [3:0] stream_base = stream_block_held[1] ? line_base[2] : line_base[stream_block_held[0]];
  wire [4:0] stream_first = {stream_block_held, 3'd0} + {1'b0, stream_base[3:1]};
  wire [4:0] request_word = stream_read ? stream_first + 5'd9 + {1'b0, stream_step_held} : load_address;
  wire       request_low = stream_read ? line_low_clamp : target_low_clamp;
  wire       request_high = stream_read ? line_high_clamp : target_high_clamp;
  wire       below = request_low & (request_word < 5'd4);
  wire       above = request_high & (request_word > 5'd27);
  wire [4:0] word_effective = below ? 5'd4 : above ? 5'd27 : request_word;

  reg [4:0] request_slot [0:3];

  always @(*) begin
    for (q = 0; q < 4; q = q + 1)
      request_slot[q] = request_block[1] ? (stream_read ? line_slot[{2'b10, q[1:0]}] : next_slot[{2'b10, q[1:0]}])
                      : (stream_read ? line_slot[{1'b0, request_block[0], q[1:0]}] : next_slot[{1'b0, request_block[0], q[1:0]}]);
  end

  reg  [3:0]  request_en;
  reg  [31:0] request_addr;

  // Route each row to its macro by a decode per macro. Keep the part select
  // bases constant, because a write at a variable base comes out of netlist
  // writers as a select with a negative base, which the simulator truncates.
  always @(*) begin
    for (m = 0; m < 4; m = m + 1) begin
      request_en[m] = 1'b0;
      request_addr[8 * m +: 8] = 8'd0;
      for (q = 0; q < 4; q = q + 1) begin
        if (request_slot[q][1:0] == m[1:0]) begin
          request_en[m] = 1'b1;
          request_addr[8 * m +: 8] = request_addr[8 * m +: 8] | {request_slot[q][4:2], word_effective};
        end
      end
    end
  end

  // Tag the request and carry the tag to the read data. The mode and the
  // macro order are needed one cycle before the rest.
  wire request_now = ~phase & (stream_read | load_read);

  reg       tag_valid [0:3];
  reg       tag_stream [0:3];
  reg [1:0] tag_block [0:3];
  reg [3:0] tag_word [0:3];
  reg [1:0] tag_mode [0:2];
  reg [7:0] tag_macros [0:2];

  always @(posedge clk) begin
    if (reset) begin
      ref_rd_en <= 4'd0;
      for (e = 0; e < 4; e = e + 1)
        tag_valid[e] <= 1'b0;
    end
    else begin
      ref_rd_en <= request_now ? request_en : 4'd0;
      tag_valid[0] <= request_now;
      for (e = 1; e < 4; e = e + 1)
        tag_valid[e] <= tag_valid[e - 1];
    end
  end

  always @(posedge clk) begin
    if (request_now) begin
      ref_rd_addr <= request_addr;
      tag_stream[0] <= stream_read;
      tag_block[0] <= request_block;
      tag_word[0] <= load_word;
      tag_mode[0] <= {above, below};
      tag_macros[0] <= {request_slot[3][1:0], request_slot[2][1:0], request_slot[1][1:0], request_slot[0][1:0]};
    end
    for (e = 1; e < 4; e = e + 1) begin
      tag_stream[e] <= tag_stream[e - 1];
      tag_block[e] <= tag_block[e - 1];
      tag_word[e] <= tag_word[e - 1];
    end
    for (e = 1; e < 3; e = e + 1) begin
      tag_mode[e] <= tag_mode[e - 1];
      tag_macros[e] <= tag_macros[e - 1];
    end
  end

  // read data of each candidate row, with the frame clamp applied
  reg [12:0] data_even [0:3];
  reg [12:0] data_odd [0:3];
  reg [31:0] read_word [0:3];

  always @(*) begin
    for (q = 0; q < 4; q = q + 1)
      read_word[q] = ref_rd_data[32 * tag_macros[2][2 * q +: 2] +: 32];
  end

  always @(posedge clk) begin
    for (q = 0; q < 4; q = q + 1) begin
      data_even[q] <= tag_mode[2][1] ? read_word[q][28:16] : read_word[q][12:0];
      data_odd[q] <= tag_mode[2][0] ? read_word[q][12:0] : read_word[q][28:16];
    end
  end

  wire capture_stream = tag_valid[3] & tag_stream[3];
  wire capture_load = tag_valid[3] & ~tag_stream[3];

  // ------------------------------------------------------------------
  // load sequence
  always @(posedge clk) begin
    if (reset) begin
      load_state <= LOAD_PREDICT;
      load_block <= 2'd0;
      load_word <= 4'd0;
      load_landed <= 1'b0;
    end
    else if (advance) begin
      load_state <= LOAD_PREDICT;
      load_block <= 2'd0;
      load_word <= 4'd0;
      load_landed <= 1'b0;
    end
    else begin
      case (load_state)
        LOAD_PREDICT: begin
          if (target_prepared & ~load_busy)
            load_state <= LOAD_ROWS;
        end
        LOAD_ROWS: begin
          load_state <= LOAD_WORDS;
          load_word <= 4'd0;
        end
        LOAD_WORDS: begin
          if (~phase & load_read) begin
            if (load_word == 4'd8) begin
              load_word <= 4'd0;
              if (load_block == 2'd2) begin
                load_state <= LOAD_DONE;
              end
              else begin
                load_block <= load_block + 2'd1;
                load_state <= LOAD_PREDICT;
              end
            end
            else begin
              load_word <= load_word + 4'd1;
            end
          end
        end
        default: begin
          if (capture_load & (tag_block[3] == 2'd2) & (tag_word[3] == 4'd8))
            load_landed <= 1'b1;
        end
      endcase
    end
  end

  // The stream of an odd line reads rows up to the highest of its windows,
  // so those rows must be complete before the line starts.
  reg [2:0] rows_complete;

  always @(*) begin
    for (b = 0; b < 3; b = b + 1)
      rows_complete[b] = $signed(ref_rows_done - next_max[b]) > 0;
  end

  always @(posedge clk) begin
    if (reset | advance)
      odd_line_ready <= 1'b0;
    else
      odd_line_ready <= load_landed & (&rows_complete);
  end

  // streaming context
  always @(posedge clk) begin
    if (advance) begin
      line_k <= target_k;
      for (b = 0; b < 3; b = b + 1) begin
        line_base[b] <= next_base[b];
        line_low[b] <= next_low[b];
        line_high[b] <= next_high[b];
      end
      for (e = 0; e < 12; e = e + 1) begin
        line_vby[e] <= next_vby[e];
        line_slot[e] <= next_slot[e];
      end
    end
  end

  // ------------------------------------------------------------------
  // binned current pixel
  localparam integer COPIES = 8;

  reg        pixel_valid;
  reg        pixel_load;
  reg [1:0]  pixel_block;
  reg [1:0]  pixel_load_block;
  reg [3:0]  pixel_step;
  reg        pixel_odd_base;
  reg        pixel_load_odd_base;
  reg        pixel_first_row;
  reg        pixel_last_row;
  reg [12:0] pixel [0:COPIES-1];

  wire [5:0] current_rel = cur_bx - 6'd8;
  wire [5:0] loading_rel = cur_bx - 6'd7;
  wire       current_inside = (cur_bx >= 6'd8) & (cur_bx <= 6'd55);
  wire       current_load = (cur_bx == 6'd7) | (cur_bx == 6'd23) | (cur_bx == 6'd39);

  // The pixel fans out to every adder, so it is registered in copies.
  always @(posedge clk) begin
    if (reset) begin
      pixel_valid <= 1'b0;
      pixel_load <= 1'b0;
    end
    else begin
      pixel_valid <= cur_valid & current_inside;
      pixel_load <= cur_valid & current_load;
    end
  end

  always @(posedge clk) begin
    pixel_block <= current_rel[5:4];
    pixel_load_block <= loading_rel[5:4];
    pixel_step <= current_rel[3:0];
    pixel_odd_base <= current_rel[5] ? line_base[2][0] : line_base[current_rel[4]][0];
    pixel_load_odd_base <= loading_rel[5] ? line_base[2][0] : line_base[loading_rel[4]][0];
    pixel_first_row <= (cur_by[3:0] == 4'd0);
    pixel_last_row <= (cur_by[3:0] == 4'd15);
    for (e = 0; e < COPIES; e = e + 1)
      pixel[e] <= cur_pixel;
  end

  // stream words in order of use
  reg [25:0] fifo [0:4 * DEPTH - 1];
  reg [1:0]  fifo_write;
  reg [1:0]  fifo_read;
  reg [2:0]  fifo_count;

  // With an odd base the window starts on the odd half of a word, so the
  // even half of each stream word is taken first from the word before.
  wire feed_odd_half = pixel_step[0] ^ pixel_odd_base;
  wire fifo_pop = pixel_valid & (pixel_step[0] ^ pixel_odd_base) & (pixel_step[3:1] < STREAM[2:0]);

  always @(posedge clk) begin
    if (reset) begin
      fifo_write <= 2'd0;
      fifo_read <= 2'd0;
      fifo_count <= 3'd0;
    end
    else begin
      if (capture_stream)
        fifo_write <= fifo_write + 2'd1;
      if (fifo_pop)
        fifo_read <= fifo_read + 2'd1;
      fifo_count <= fifo_count + {2'd0, capture_stream} - {2'd0, fifo_pop};
    end
  end

  always @(posedge clk) begin
    if (capture_stream) begin
      for (q = 0; q < 4; q = q + 1)
        fifo[q * DEPTH + {30'd0, fifo_write}] <= {data_odd[q], data_even[q]};
    end
  end

  reg [12:0] feed [0:3];
  reg [12:0] feed_even [0:3];

  always @(*) begin
    for (q = 0; q < 4; q = q + 1) begin
      feed[q] = feed_odd_half ? fifo[q * DEPTH + {30'd0, fifo_read}][25:13] : fifo[q * DEPTH + {30'd0, fifo_read}][12:0];
      feed_even[q] = fifo[q * DEPTH + {30'd0, fifo_read}][12:0];
    end
  end

  // ------------------------------------------------------------------
  // window registers loaded for the next odd line: block, row, column
  reg [12:0] window [0:3 * 4 * LENGTH - 1];

  always @(posedge clk) begin
    if (capture_load) begin
      for (b = 0; b < 3; b = b + 1) begin
        for (q = 0; q < 4; q = q + 1) begin
          if (tag_block[3] == b[1:0]) begin
            window[(b * 4 + q) * LENGTH + 2 * tag_word[3]] <= data_even[q];
            window[(b * 4 + q) * LENGTH + 2 * tag_word[3] + 1] <= data_odd[q];
          end
        end
      end
    end
  end

  // Active window of each candidate row: copied from the block's window on
  // the pixel before the block, with an odd base already applied, then
  // shifted by one column a pixel.
  reg [12:0] active [0:4 * LENGTH - 1];
  reg [12:0] loaded [0:4 * LENGTH - 1];

  always @(*) begin
    for (q = 0; q < 4; q = q + 1) begin
      for (e = 0; e < LENGTH; e = e + 1) begin
        if (~pixel_load_odd_base)
          loaded[q * LENGTH + e] = pixel_load_block[1] ? window[(8 + q) * LENGTH + e]
                                 : pixel_load_block[0] ? window[(4 + q) * LENGTH + e] : window[q * LENGTH + e];
        else if (e < LENGTH - 1)
          loaded[q * LENGTH + e] = pixel_load_block[1] ? window[(8 + q) * LENGTH + e + 1]
                                 : pixel_load_block[0] ? window[(4 + q) * LENGTH + e + 1] : window[q * LENGTH + e + 1];
        else
          loaded[q * LENGTH + e] = feed_even[q];
      end
    end
  end

  always @(posedge clk) begin
    if (pixel_load) begin
      for (e = 0; e < 4 * LENGTH; e = e + 1)
        active[e] <= loaded[e];
    end
    else if (pixel_valid) begin
      for (q = 0; q < 4; q = q + 1) begin
        for (e = 0; e < LENGTH - 1; e = e + 1)
          active[q * LENGTH + e] <= active[q * LENGTH + e + 1];
        active[q * LENGTH + LENGTH - 1] <= feed[q];
      end
    end
  end

  // ------------------------------------------------------------------
  // Differences against the active window, kept as the sign and the
  // difference's bits inverted when it is negative, so that the adder
  // needs only a carry in to take the magnitude. A cycle without a pixel
  // gives a zero difference, so that the sums add nothing in it.
  reg [13:0] difference [0:4 * N - 1];
  reg [13:0] subtracted [0:4 * N - 1];

  always @(*) begin
    for (q = 0; q < 4; q = q + 1)
      for (d = 0; d < N; d = d + 1)
        subtracted[q * N + d] = {1'b0, pixel[(q * N + d) * COPIES / (4 * N)]} - {1'b0, active[q * LENGTH + d]};
  end

  // decode the rotation a cycle ahead
  wire pixel_last_step = pixel_valid & (pixel_step == 4'd15);
  wire pixel_clear = (pixel_block == 2'd2) ? pixel_last_row : pixel_first_row;

  reg        sum_rotate;
  reg        sum_clear;
  reg        sum_scan;
  reg [1:0]  sum_block;

  always @(posedge clk) begin
    if (reset) begin
      sum_rotate <= 1'b0;
      sum_clear <= 1'b0;
      sum_scan <= 1'b0;
    end
    else begin
      sum_rotate <= pixel_last_step;
      sum_clear <= pixel_last_step & pixel_clear;
      sum_scan <= pixel_last_step & pixel_last_row;
    end
  end

  // A difference loads only with a pixel, in the cycle after one to clear
  // it, and in reset. Between pixels it holds zero, so the sums that add it
  // hold too, and neither needs its clock.
  reg difference_valid;

  always @(posedge clk) begin
    difference_valid <= pixel_valid;
  end

  wire difference_load = reset | pixel_valid | difference_valid;

  always @(posedge clk) begin
    sum_block <= pixel_block;
    if (difference_load) begin
      for (e = 0; e < 4 * N; e = e + 1)
        difference[e] <= pixel_valid ? {subtracted[e][13], subtracted[e][12:0] ^ {13{subtracted[e][13]}}} : 14'd0;
    end
  end

  // ------------------------------------------------------------------
  // Sums rotate through three registers so that the adders always work on
  // the active one: the finished block moves to the scan register and the
  // next block's sums come forward at the block's last pixel. Sums that
  // start a block row are cleared as they come forward, which keeps the
  // clear off the adders.
  reg [20:0] sum_active [0:4 * N - 1];
  reg [20:0] sum_next [0:4 * N - 1];
  reg [20:0] sum_done [0:4 * N - 1];
  reg [20:0] accumulated [0:4 * N - 1];

  reg        scan_active;
  reg [3:0]  scan_step;
  reg [1:0]  scan_block;

  // Reset also clears the active sums, because block 0 of the first line
  // after a reset has no rotation before it.
  wire sum_zero = sum_clear | reset;

  // Add the difference to the low 13 bits and select the high bits by the
  // carry, so that the carry never ripples through the high bits.
  reg [13:0] low_sum [0:4 * N - 1];
  reg [7:0]  high_next [0:4 * N - 1];

  always @(*) begin
    for (e = 0; e < 4 * N; e = e + 1) begin
      low_sum[e] = {1'b0, sum_active[e][12:0]}
                 + {1'b0, difference[e][12:0]}
                 + {13'd0, difference[e][13]};
      high_next[e] = sum_active[e][20:13] + 8'd1;
      accumulated[e] = {low_sum[e][13] ? high_next[e] : sum_active[e][20:13], low_sum[e][12:0]};
    end
  end

  wire sum_load = sum_zero | sum_rotate | difference_valid;

  always @(posedge clk) begin
    for (e = 0; e < 4 * N; e = e + 1) begin
      if (sum_zero)
        sum_active[e] <= 21'd0;
      else if (sum_rotate)
        sum_active[e] <= sum_next[e];
      else if (sum_load)
        sum_active[e] <= accumulated[e];
      if (sum_rotate)
        sum_next[e] <= sum_done[e];
    end
    for (q = 0; q < 4; q = q + 1) begin
      for (d = 0; d < N; d = d + 1) begin
        if (sum_rotate)
          sum_done[q * N + d] <= accumulated[q * N + d];
        else if (scan_active & (d < N - 1))
          sum_done[q * N + d] <= sum_done[q * N + (d + 1) % N];
      end
    end
  end

  // ------------------------------------------------------------------
  // pick: four candidate rows a cycle, lowest sum, lowest index on a tie
  always @(posedge clk) begin
    if (reset) begin
      scan_active <= 1'b0;
      scan_step <= 4'd0;
    end
    else if (sum_scan) begin
      scan_active <= 1'b1;
      scan_step <= 4'd0;
    end
    else if (scan_active) begin
      scan_step <= scan_step + 4'd1;
      if (scan_step == N[3:0] - 4'd1)
        scan_active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (sum_scan)
      scan_block <= sum_block;
  end

  wire [3:0] scan_low = scan_block[1] ? line_low[2] : line_low[scan_block[0]];
  wire [3:0] scan_high = scan_block[1] ? line_high[2] : line_high[scan_block[0]];
  wire       scan_in_range = (scan_step >= scan_low) & (scan_step <= scan_high);
  wire take_01 = better(scan_in_range, sum_done[0], scan_in_range, sum_done[N]);
  wire take_23 = better(scan_in_range, sum_done[2 * N], scan_in_range, sum_done[3 * N]);

  reg        s1_valid;
  reg        s1_first;
  reg        s1_last;
  reg [1:0]  s1_block;
  reg [3:0]  s1_step;
  reg        s1_in_range;
  reg [20:0] s1_sad_a;
  reg [20:0] s1_sad_b;
  reg [1:0]  s1_row_a;
  reg [1:0]  s1_row_b;

  always @(posedge clk) begin
    if (reset)
      s1_valid <= 1'b0;
    else
      s1_valid <= scan_active;
  end

  always @(posedge clk) begin
    s1_first <= (scan_step == 4'd0);
    s1_last <= (scan_step == N[3:0] - 4'd1);
    s1_block <= scan_block;
    s1_step <= scan_step;
    s1_in_range <= scan_in_range;
    s1_sad_a <= take_01 ? sum_done[0] : sum_done[N];
    s1_row_a <= take_01 ? 2'd0 : 2'd1;
    s1_sad_b <= take_23 ? sum_done[2 * N] : sum_done[3 * N];
    s1_row_b <= take_23 ? 2'd2 : 2'd3;
  end

  wire take_a = better(s1_in_range, s1_sad_a, s1_in_range, s1_sad_b);

  reg        s2_valid;
  reg        s2_first;
  reg        s2_last;
  reg [1:0]  s2_block;
  reg [3:0]  s2_step;
  reg        s2_in_range;
  reg [20:0] s2_sad;
  reg [1:0]  s2_row;

  always @(posedge clk) begin
    if (reset)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always @(posedge clk) begin
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_block <= s1_block;
    s2_step <= s1_step;
    s2_in_range <= s1_in_range;
    s2_sad <= take_a ? s1_sad_a : s1_sad_b;
    s2_row <= take_a ? s1_row_a : s1_row_b;
  end

  reg        best_found;
  reg [20:0] best_sad;
  reg [1:0]  best_row;
  reg [3:0]  best_step;
  reg        best_done;
  reg [1:0]  best_block;

  // A later step wins a tie only from a lower candidate row.
  wire take_new = s2_in_range & (s2_first | ~best_found | (s2_sad < best_sad)
                                 | ((s2_sad == best_sad) & (s2_row < best_row)));

  always @(posedge clk) begin
    if (reset) begin
      best_found <= 1'b0;
      best_done <= 1'b0;
    end
    else begin
      best_done <= s2_valid & s2_last;
      if (s2_valid) begin
        if (take_new)
          best_found <= 1'b1;
        else if (s2_first)
          best_found <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    best_block <= s2_block;
    if (s2_valid & take_new) begin
      best_sad <= s2_sad;
      best_row <= s2_row;
      best_step <= s2_step;
    end
  end

  // ------------------------------------------------------------------
  // vectors of the finished block row
  wire [3:0] best_base = best_block[1] ? line_base[2] : line_base[best_block[0]];
  wire [4:0] best_x = {1'b0, best_step} + {1'b0, best_base} - 5'd8;
  wire [4:0] best_y = best_block[1] ? line_vby[{2'b10, best_row}] : line_vby[{1'b0, best_block[0], best_row}];

  always @(posedge clk) begin
    if (reset) begin
      for (b = 0; b < 3; b = b + 1) begin
        pick_x[b] <= 5'd0;
        pick_y[b] <= 5'd0;
        pick_poor[b] <= 1'b0;
      end
    end
    else if (best_done) begin
      pick_x[best_block] <= best_x;
      pick_y[best_block] <= best_y;
      pick_poor[best_block] <= (best_sad > cfg_sad_thresh);
    end
  end

  // A block's window is free once the active window has taken it, and its
  // vector at the end of a block row once its pick is done.
  always @(posedge clk) begin
    if (reset) begin
      busy <= 3'd0;
    end
    else if (advance) begin
      busy <= 3'b111;
    end
    else begin
      for (b = 0; b < 3; b = b + 1) begin
        if (pixel_load & ~pixel_last_row & (pixel_load_block == b[1:0]))
          busy[b] <= 1'b0;
        if (best_done & (best_block == b[1:0]))
          busy[b] <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // vectors used by the lanes, switched at the lanes' first line of a
  // block row, one pair before the block's first own pair
  reg [4:0] lane_x [0:2];
  reg [4:0] lane_y [0:2];
  reg       lane_poor [0:2];

  wire [5:0] lane_rel = (LANES == 2) ? tok_j - 6'd3 : tok_j - 6'd7;
  wire       lane_switch = tok_go & tok_lane & (tok_lane_y[4:0] == 5'd0)
                         & ((LANES == 2) ? (lane_rel[2:0] == 3'd0) & (tok_j >= 6'd3) & (tok_j <= 6'd19)
                                         : (lane_rel[3:0] == 4'd0) & (tok_j >= 6'd7) & (tok_j <= 6'd39));
  wire [1:0] lane_switch_block = (LANES == 2) ? lane_rel[4:3] : lane_rel[5:4];

  reg       switch;
  reg [1:0] switch_block;

  always @(posedge clk) begin
    if (reset)
      switch <= 1'b0;
    else
      switch <= lane_switch;
  end

  always @(posedge clk) begin
    switch_block <= lane_switch_block;
  end

  always @(posedge clk) begin
    if (reset) begin
      for (b = 0; b < 3; b = b + 1) begin
        lane_x[b] <= 5'd0;
        lane_y[b] <= 5'd0;
        lane_poor[b] <= 1'b0;
      end
    end
    else if (switch) begin
      lane_x[switch_block] <= switch_block[1] ? pick_x[2] : pick_x[switch_block[0]];
      lane_y[switch_block] <= switch_block[1] ? pick_y[2] : pick_y[switch_block[0]];
      lane_poor[switch_block] <= switch_block[1] ? pick_poor[2] : pick_poor[switch_block[0]];
    end
  end

  wire [5:0] own_rel = (LANES == 2) ? tok_j - 6'd4 : tok_j - 6'd8;
  wire [1:0] own_block = (LANES == 2) ? own_rel[4:3] : own_rel[5:4];
  wire       own = (LANES == 2) ? (tok_j >= 6'd4) & (tok_j <= 6'd27) : (tok_j >= 6'd8) & (tok_j <= 6'd55);

  wire [4:0] own_x = own_block[1] ? lane_x[2] : lane_x[own_block[0]];
  wire [4:0] own_y = own_block[1] ? lane_y[2] : lane_y[own_block[0]];
  wire       own_poor = own_block[1] ? lane_poor[2] : lane_poor[own_block[0]];

  assign vx = own ? {own_x, 1'b0} : 6'd0;
  assign vy = own ? {own_y, 1'b0} : 6'd0;
  assign poor = own & own_poor;

  // ------------------------------------------------------------------
  // checks of the schedule and of every reference read
  // The streaming line's row, count and slot are derived from the target,
  // which moves one odd line per advance, so the checks add no registers.
  // The target slot is the line's place in the frame, modulo 32.
  wire [11:0] line_by = (target_by == 12'd0) ? last_row : target_by - 12'd1;
  wire [9:0]  line_count = target_count - 10'd1;
  wire [4:0]  target_frame_slot = {target_k[0] & cfg_block_rows[0], 4'd0} + target_by[4:0];
  wire [4:0]  line_target_slot = {line_k[0] & cfg_block_rows[0], 4'd0} + line_by[4:0];

  genvar r;

  generate
    for (r = 0; r < 4; r = r + 1) begin : read_check
      wire [4:0] offset = request_slot[r] - (stream_read ? line_target_slot : target_slot);
      wire [9:0] count = stream_read ? line_count : target_count;
      wire [9:0] row = count + {{5{offset[4]}}, offset};
      wire [9:0] age = ref_rows_done - row;
      wire       clash = (request_slot[r][1:0] == request_slot[0][1:0]) & (request_slot[r] != request_slot[0])
                        | (request_slot[r][1:0] == request_slot[1][1:0]) & (request_slot[r] != request_slot[1])
                        | (request_slot[r][1:0] == request_slot[2][1:0]) & (request_slot[r] != request_slot[2])
                        | (request_slot[r][1:0] == request_slot[3][1:0]) & (request_slot[r] != request_slot[3]);

      always @(posedge clk) begin
        if (check_enable & ~reset & request_now) begin
          assert (~clash);
          assert (($signed(offset) >= -5'sd8) & ($signed(offset) <= 5'sd7));
          assert ($signed(age) < 10'sd32);
          assert (($signed(age) > 10'sd0) | ((age == 10'd0) & (ref_row_words > word_effective)));
        end
      end
    end
  endgenerate

  // The token that raises advance must name the target line, so it is
  // checked one cycle ahead, while it is still at the inputs.
  always @(posedge clk) begin
    if (check_enable & ~reset) begin
      assert (target_slot == target_frame_slot);
      if (odd_token & (tok_j == 6'd0)) begin
        assert (tok_in_y[12:1] == target_by);
        assert (tok_in_k == target_k);
        assert (tok_in_slot[5:1] == target_slot);
      end
      if (advance)
        assert (odd_line_ready);
      if (cur_valid & (cur_bx == 6'd8))
        assert (cur_by == line_by);
      if (fifo_pop | (pixel_load & pixel_load_odd_base))
        assert (fifo_count != 3'd0);
      if (capture_stream)
        assert ((fifo_count < 3'd4) | fifo_pop);
      if (scan_active & sum_rotate)
        assert (scan_step == N[3:0] - 4'd1);
    end
  end

endmodule

