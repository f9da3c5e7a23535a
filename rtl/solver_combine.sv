module solver_combine (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [3:0]         valid_count,
  input  logic [3:0]         newest_slot,
  input  logic [15:0]        diag_load,
  output logic               ring_rd_en,
  output logic [7:0]         ring_rd_addr,
  input  logic [127:0]       ring_rd_data,
  output logic [1:0][31:0]   multiplicand,
  output logic [1:0][43:0]   addend,
  input  logic [1:0][49:0]   product,
  output logic               write_x_enable,
  output logic [2:0]         write_x_row,
  output logic [3:0]         write_x_column,
  output logic               write_x_imag,
  output logic signed [19:0] write_x_data,
  output logic               write_y_enable,
  output logic [2:0]         write_y_row,
  output logic [3:0]         write_y_column,
  output logic               write_y_imag,
  output logic signed [19:0] write_y_data,
  output logic               done
);

  localparam int SLOTS = 14;
  localparam logic signed [19:0] LIMIT = 20'sd524287;
  localparam logic signed [19:0] RHS_VALUE = 20'sd131072;
  localparam int DIAG_FLOOR = 16;

  typedef enum logic [1:0] {
    JOB_NONE,
    JOB_PAIR,
    JOB_DIAG,
    JOB_RHS
  } job_t;

  // read sequence
  logic       reading;
  logic       pass_b;
  logic [2:0] group;
  logic [3:0] snapshot;
  logic [1:0] phase;
  logic [3:0] slot;
  logic [3:0] oldest_slot;
  logic [3:0] count;
  logic [3:0] periods;
  logic [4:0] newest_back;
  logic       read_now;
  logic [3:0] read_offset;
  logic       last_phase;
  logic       last_snapshot;
  logic       last_period;

  // read data alignment
  logic       read_valid [2];
  logic       read_pass_b [2];
  logic       read_first [2];
  logic       read_last [2];
  logic [3:0] read_word [2];
  logic [53:0] held_words;
  logic       second_valid;
  logic       second_first;
  logic       second_last;
  logic [3:0] second_word;
  logic [26:0] word_data [4];

  // multiplier feed and results
  logic       feed_valid [2];
  logic       feed_first;
  logic       feed_last;
  logic       feed_pass_b;
  logic [5:0] feed_id [2];
  logic signed [26:0] feed_sum [2];
  logic       tag_valid [2][4];
  logic       tag_last [4];
  logic       tag_pass_b [4];
  logic [5:0] tag_id [2][4];
  logic signed [30:0] result [2];
  logic       result_last;

  // diagonal sums and the block exponent
  logic signed [30:0] diag_sum [8];
  logic signed [30:0] largest;
  logic       diagonals_done;
  logic       shift_ready;
  logic [4:0] largest_length;
  logic [4:0] shift;

  // queue of finished off-diagonal sums
  logic signed [30:0] queue_sum [8];
  logic [5:0] queue_id [8];
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [3:0] queue_count;
  logic       push [2];
  logic [1:0] push_count;
  logic       pop;

  // scaling jobs
  job_t       job;
  logic [3:0] diag_jobs;
  logic [3:0] rhs_jobs;
  logic signed [30:0] job_sum;
  logic [5:0] job_id;
  logic signed [46:0] job_shifted;
  logic       job_high;
  logic       job_low;
  job_t       scale_job [2];
  logic [5:0] scale_id [2];
  logic signed [21:0] scaled_wide;
  logic signed [21:0] rounded_wide;
  logic signed [19:0] scaled;
  logic signed [21:0] loaded_wide;
  logic signed [19:0] loaded;
  logic [5:0] pair;
  logic [2:0] pair_first;
  logic [2:0] pair_second;

  function automatic logic [5:0] pair_elements(logic [4:0] index);
    case (index)
      5'd0: return {3'd0, 3'd1};
      5'd1: return {3'd0, 3'd2};
      5'd2: return {3'd0, 3'd3};
      5'd3: return {3'd0, 3'd4};
      5'd4: return {3'd0, 3'd5};
      5'd5: return {3'd0, 3'd6};
      5'd6: return {3'd0, 3'd7};
      5'd7: return {3'd1, 3'd2};
      5'd8: return {3'd1, 3'd3};
      5'd9: return {3'd1, 3'd4};
      5'd10: return {3'd1, 3'd5};
      5'd11: return {3'd1, 3'd6};
      5'd12: return {3'd1, 3'd7};
      5'd13: return {3'd2, 3'd3};
      5'd14: return {3'd2, 3'd4};
      5'd15: return {3'd2, 3'd5};
      5'd16: return {3'd2, 3'd6};
      5'd17: return {3'd2, 3'd7};
      5'd18: return {3'd3, 3'd4};
      5'd19: return {3'd3, 3'd5};
      5'd20: return {3'd3, 3'd6};
      5'd21: return {3'd3, 3'd7};
      5'd22: return {3'd4, 3'd5};
      5'd23: return {3'd4, 3'd6};
      5'd24: return {3'd4, 3'd7};
      5'd25: return {3'd5, 3'd6};
      5'd26: return {3'd5, 3'd7};
      default: return {3'd6, 3'd7};
    endcase
  endfunction

  // an empty ring is combined as one snapshot of zeros
  assign count = (valid_count == '0) ? 4'd1 : valid_count;
  assign periods = (count == 4'd1) ? 4'd2 : count;
  assign newest_back = 5'(newest_slot) + 5'(SLOTS) - 5'(count - 4'd1);

  // pass a reads the diagonal words with four offsets interleaved, one read a cycle. Pass b reads the other
  // words with two offsets interleaved, one read every second cycle. Either way a sum returns to its
  // multiplier exactly four cycles after it left.
  assign read_now = reading && (!pass_b || (!phase[0] && (snapshot < count)));
  assign read_offset = pass_b ? {group, phase[1]} : {1'b0, group[0], phase};
  assign last_phase = (phase == 2'd3);
  assign last_snapshot = (snapshot == count - 4'd1);
  assign last_period = (snapshot == periods - 4'd1);
  assign ring_rd_en = read_now;
  assign ring_rd_addr = {slot, read_offset};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      pass_b <= 1'b0;
      group <= '0;
      snapshot <= '0;
      phase <= '0;
      slot <= '0;
      oldest_slot <= '0;
    end else begin
      if (start) begin
        reading <= 1'b1;
        pass_b <= 1'b0;
        group <= '0;
        snapshot <= '0;
        phase <= '0;
        if (newest_back >= 5'(SLOTS)) begin
          slot <= 4'(newest_back - 5'(SLOTS));
          oldest_slot <= 4'(newest_back - 5'(SLOTS));
        end else begin
          slot <= 4'(newest_back);
          oldest_slot <= 4'(newest_back);
        end
      end else if (reading) begin
        phase <= phase + 2'd1;
        if (last_phase) begin
          if ((pass_b && last_period) || (!pass_b && last_snapshot)) begin
            snapshot <= '0;
            slot <= oldest_slot;
            group <= group + 3'd1;
            if (pass_b && (group == 3'd7)) begin
              reading <= 1'b0;
            end else if (!pass_b && (group == 3'd1)) begin
              pass_b <= 1'b1;
              group <= '0;
            end
          end else begin
            snapshot <= snapshot + 4'd1;
            slot <= (slot == 4'(SLOTS - 1)) ? '0 : slot + 4'd1;
          end
        end
      end
    end
  end

  // the ring answers two cycles after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 2; d++) begin
        read_valid[d] <= 1'b0;
        read_pass_b[d] <= 1'b0;
        read_first[d] <= 1'b0;
        read_last[d] <= 1'b0;
        read_word[d] <= '0;
      end
    end else begin
      read_valid[0] <= read_now;
      read_pass_b[0] <= pass_b;
      read_first[0] <= (snapshot == '0);
      read_last[0] <= last_snapshot;
      read_word[0] <= read_offset;
      read_valid[1] <= read_valid[0];
      read_pass_b[1] <= read_pass_b[0];
      read_first[1] <= read_first[0];
      read_last[1] <= read_last[0];
      read_word[1] <= read_word[0];
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      word_data[s] = (valid_count == '0) ? '0 : ring_rd_data[32*s +: 27];
    end
  end

  // pass b words of the third and fourth SRAM follow one cycle later
  always_ff @(posedge clk) begin
    held_words <= {word_data[3], word_data[2]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      second_first <= 1'b0;
      second_last <= 1'b0;
      second_word <= '0;
    end else begin
      second_valid <= read_valid[1] && read_pass_b[1];
      second_first <= read_first[1];
      second_last <= read_last[1];
      second_word <= read_word[1];
    end
  end

  always_comb begin
    feed_valid[0] = 1'b0;
    feed_valid[1] = 1'b0;
    feed_first = read_first[1];
    feed_last = read_last[1];
    feed_pass_b = read_pass_b[1];
    feed_id[0] = {2'd0, read_word[1]};
    feed_id[1] = {2'd1, read_word[1]};
    feed_sum[0] = signed'(word_data[0]);
    feed_sum[1] = signed'(word_data[1]);
    if (second_valid) begin
      feed_valid[0] = 1'b1;
      feed_valid[1] = 1'b1;
      feed_first = second_first;
      feed_last = second_last;
      feed_pass_b = 1'b1;
      feed_id[0] = {2'd2, second_word};
      feed_id[1] = {2'd3, second_word};
      feed_sum[0] = signed'(held_words[26:0]);
      feed_sum[1] = signed'(held_words[53:27]);
    end else if (read_valid[1]) begin
      feed_valid[0] = !read_pass_b[1] || read_word[1][3];
      feed_valid[1] = read_pass_b[1];
    end
  end

  // horner step
  for (genvar m = 0; m < 2; m++) begin : g_feed
    assign result[m] = product[m][46:16];
    assign multiplicand[m] = feed_first ? '0 : 32'(result[m]);
    assign addend[m] = {44'(feed_sum[m]) << 16} | 44'h8000;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 4; d++) begin
        tag_valid[0][d] <= 1'b0;
        tag_valid[1][d] <= 1'b0;
        tag_last[d] <= 1'b0;
        tag_pass_b[d] <= 1'b0;
      end
    end else begin
      tag_valid[0][0] <= feed_valid[0];
      tag_valid[1][0] <= feed_valid[1];
      tag_last[0] <= feed_last;
      tag_pass_b[0] <= feed_pass_b;
      for (int d = 1; d < 4; d++) begin
        tag_valid[0][d] <= tag_valid[0][d-1];
        tag_valid[1][d] <= tag_valid[1][d-1];
        tag_last[d] <= tag_last[d-1];
        tag_pass_b[d] <= tag_pass_b[d-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_id[0][0] <= feed_id[0];
    tag_id[1][0] <= feed_id[1];
    for (int d = 1; d < 4; d++) begin
      tag_id[0][d] <= tag_id[0][d-1];
      tag_id[1][d] <= tag_id[1][d-1];
    end
  end

  assign result_last = tag_last[3];

  // diagonal sums and their maximum
  always_ff @(posedge clk) begin
    if (!start && tag_valid[0][3] && result_last && !tag_pass_b[3]) begin
      diag_sum[tag_id[0][3][2:0]] <= result[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      largest <= '0;
      diagonals_done <= 1'b0;
    end else begin
      if (start) begin
        largest <= '0;
        diagonals_done <= 1'b0;
      end else if (tag_valid[0][3] && result_last && !tag_pass_b[3]) begin
        if (result[0] > largest) begin
          largest <= result[0];
        end
        if (tag_id[0][3][2:0] == 3'd7) begin
          diagonals_done <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    largest_length = '0;
    for (int b = 0; b < 31; b++) begin
      if (largest[b]) begin
        largest_length = 5'(b + 1);
      end
    end
  end

  // block exponent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_ready <= 1'b0;
    end else begin
      if (start) begin
        shift_ready <= 1'b0;
      end else if (diagonals_done && !shift_ready) begin
        shift_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!start && diagonals_done && !shift_ready) begin
      shift <= (largest_length == '0) ? '0 : largest_length - 5'd1;
    end
  end

  // queue
  assign push[0] = tag_valid[0][3] && result_last && tag_pass_b[3];
  assign push[1] = tag_valid[1][3] && result_last && tag_pass_b[3];
  assign push_count = 2'(push[0]) + 2'(push[1]);

  always_ff @(posedge clk) begin
    if (push[0]) begin
      queue_sum[queue_tail] <= result[0];
      queue_id[queue_tail] <= tag_id[0][3];
    end
    if (push[1]) begin
      queue_sum[queue_tail + 3'(push[0])] <= result[1];
      queue_id[queue_tail + 3'(push[0])] <= tag_id[1][3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_tail <= queue_tail + 3'(push_count);
      queue_head <= queue_head + 3'(pop);
      queue_count <= queue_count + 4'(push_count) - 4'(pop);
    end
  end

  // scaling jobs, queued sums first
  always_comb begin
    job = JOB_NONE;
    pop = 1'b0;
    job_sum = queue_sum[queue_head];
    job_id = queue_id[queue_head];
    if (shift_ready && (queue_count != '0)) begin
      job = JOB_PAIR;
      pop = 1'b1;
    end else if (shift_ready && (diag_jobs != 4'd8)) begin
      job = JOB_DIAG;
      job_sum = diag_sum[diag_jobs[2:0]];
      job_id = {3'd0, diag_jobs[2:0]};
    end else if (rhs_jobs != 4'd8) begin
      job = JOB_RHS;
      job_id = {3'd0, rhs_jobs[2:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diag_jobs <= 4'd8;
      rhs_jobs <= 4'd8;
    end else begin
      if (start) begin
        diag_jobs <= '0;
        rhs_jobs <= '0;
      end else if (job == JOB_DIAG) begin
        diag_jobs <= diag_jobs + 4'd1;
      end else if (job == JOB_RHS) begin
        rhs_jobs <= rhs_jobs + 4'd1;
      end
    end
  end

  // shift with one extra fraction bit
  assign job_shifted = $signed({job_sum, 16'd0}) >>> shift;
  assign job_high = !job_shifted[46] && (job_shifted[45:21] != '0);
  assign job_low = job_shifted[46] && (job_shifted[45:21] != '1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_job[0] <= JOB_NONE;
    end else begin
      scale_job[0] <= job;
    end
  end

  always_ff @(posedge clk) begin
    scale_id[0] <= job_id;
    if (job_high) begin
      scaled_wide <= 22'sh1fffff;
    end else if (job_low) begin
      scaled_wide <= -22'sh200000;
    end else begin
      scaled_wide <= job_shifted[21:0];
    end
  end

  // rounding and symmetric saturation
  assign rounded_wide = 22'((23'(scaled_wide) + 23'sd1) >>> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_job[1] <= JOB_NONE;
    end else begin
      scale_job[1] <= scale_job[0];
    end
  end

  always_ff @(posedge clk) begin
    scale_id[1] <= scale_id[0];
    if (rounded_wide > 22'(LIMIT)) begin
      scaled <= LIMIT;
    end else if (rounded_wide < -22'(LIMIT)) begin
      scaled <= -LIMIT;
    end else begin
      scaled <= rounded_wide[19:0];
    end
  end

  // loading, conjugate copies and right-hand side
  assign loaded_wide = 22'(scaled) + 22'(diag_load) + 22'(DIAG_FLOOR);
  assign loaded = (loaded_wide > 22'(LIMIT)) ? LIMIT : loaded_wide[19:0];
  assign pair = pair_elements(5'(scale_id[1][5:1] - 5'd4));
  assign pair_first = 3'd7 - pair[5:3];
  assign pair_second = 3'd7 - pair[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_x_enable <= 1'b0;
      write_y_enable <= 1'b0;
    end else begin
      write_x_enable <= (scale_job[1] != JOB_NONE);
      write_y_enable <= (scale_job[1] != JOB_NONE);
    end
  end

  always_ff @(posedge clk) begin
    case (scale_job[1])
      JOB_PAIR: begin
        write_x_row <= pair_first;
        write_x_column <= 4'(pair_second);
        write_x_imag <= scale_id[1][0];
        write_x_data <= scaled;
        write_y_row <= pair_second;
        write_y_column <= 4'(pair_first);
        write_y_imag <= scale_id[1][0];
        write_y_data <= scale_id[1][0] ? -scaled : scaled;
      end
      JOB_DIAG: begin
        write_x_row <= 3'd7 - scale_id[1][2:0];
        write_x_column <= 4'(3'd7 - scale_id[1][2:0]);
        write_x_imag <= 1'b0;
        write_x_data <= loaded;
        write_y_row <= 3'd7 - scale_id[1][2:0];
        write_y_column <= 4'(3'd7 - scale_id[1][2:0]);
        write_y_imag <= 1'b1;
        write_y_data <= '0;
      end
      default: begin
        write_x_row <= scale_id[1][2:0];
        write_x_column <= 4'd8;
        write_x_imag <= 1'b0;
        write_x_data <= (scale_id[1][2:0] == 3'd7) ? RHS_VALUE : '0;
        write_y_row <= scale_id[1][2:0];
        write_y_column <= 4'd8;
        write_y_imag <= 1'b1;
        write_y_data <= '0;
      end
    endcase
  end

  assign done = !reading && !start && !read_valid[0] && !read_valid[1] && !second_valid
             && !tag_valid[0][0] && !tag_valid[0][1] && !tag_valid[0][2] && !tag_valid[0][3]
             && !tag_valid[1][0] && !tag_valid[1][1] && !tag_valid[1][2] && !tag_valid[1][3]
             && (queue_count == '0) && (diag_jobs == 4'd8) && (rhs_jobs == 4'd8)
             && (scale_job[0] == JOB_NONE) && (scale_job[1] == JOB_NONE) && !write_x_enable;

endmodule
