// Delay selector: energy per delay, then the best cyclic window and its M strongest delays.
// We read the offered dump piece one port a cycle into a shared magnitude-squared unit, so the
// array holds the piece until its last port is read. Each finished E[t] is stored and added into
// running window sums, a wrapping window being scored as the total minus its complement, a plain
// run of N3 - W delays. M passes over the window in index order then pick the delays, and a scan
// lists their offsets in ascending order.
module csi_delay_sel
  import csi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // Only N3, L, M and W are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  csi_config_t array_config,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        dump_valid,
  output logic        dump_ready,
  input  logic [1:0]  dump_layer,
  input  logic [5:0]  dump_delay,
  input  logic [7:0]  dump_ports,
  input  logic        dump_end,
  input  logic [255:0] dump_data,
  output logic        select_done,
  output logic [1:0]  select_layer,
  output logic [5:0]  select_start,
  output logic [79:0] select_offsets
);

  typedef enum logic [2:0] {
    IDLE,
    WINDOW,
    SETUP,
    PASS,
    DRAIN,
    SCAN
  } state_t;

  // Configuration
  logic [5:0] units;
  logic [5:0] window;
  logic [4:0] delays;
  logic [5:0] last_delay;
  logic [5:0] complement;
  logic wrap_possible;
  logic [7:0] slot_enable;

  assign units = array_config.units;
  assign window = array_config.window;
  assign delays = array_config.delays;
  assign last_delay = units - 6'd1;
  assign complement = units - window;
  assign wrap_possible = (window != 6'd1) && (window != units);

  always_comb begin
    for (int k = 0; k < SELECTED_MAX; k++) begin
      slot_enable[k] = (3'(k / 2) < array_config.selected);
    end
  end

  state_t state;
  logic locked;
  logic pending_valid;
  logic arrive;
  logic arrive_last;

  assign locked = (state != IDLE);

  // Flow control
  logic take;
  logic take_last;
  logic hold;
  logic [1:0] closing;
  logic busy;
  logic next_taken;
  logic reading;
  logic [7:0] slots_left;
  logic [7:0] slot_pick;
  logic slot_final;
  logic [7:0] slots_read;

  // While a layer is being closed and selected, we let one more delay in and hold its energy.
  // A second one would need another holding register, so the array waits instead.
  assign busy = (closing != 2'd0) || locked || pending_valid;
  assign hold = next_taken && busy;

  // Slot reader: the lowest slot not yet read, and ready with the last one
  assign reading = dump_valid && !hold;
  assign slots_left = dump_ports & slot_enable & ~slots_read;
  assign slot_pick = slots_left & (~slots_left + 8'd1);
  assign slot_final = (slots_left == slot_pick);
  assign dump_ready = reading && slot_final;
  assign take = dump_valid && dump_ready;
  assign take_last = take && dump_end && (dump_delay == last_delay);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing <= '0;
      next_taken <= 1'b0;
      slots_read <= '0;
    end else begin
      closing <= closing + 2'(take_last) - 2'(arrive_last);
      if (!busy) begin
        next_taken <= 1'b0;
      end else if (take && dump_end) begin
        next_taken <= 1'b1;
      end
      if (take) begin
        slots_read <= '0;
      end else if (reading) begin
        slots_read <= slots_read | slot_pick;
      end
    end
  end

  // Selected slot
  logic [31:0] slot_next;
  logic [15:0] slot_i;
  logic [15:0] slot_q;
  logic slot_valid;
  logic slot_last;
  logic [5:0] slot_delay;
  logic [1:0] slot_layer;

  always_comb begin
    slot_next = '0;
    for (int k = 0; k < SELECTED_MAX; k++) begin
      if (slot_pick[k]) begin
        slot_next = slot_next | dump_data[32 * k +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_i <= '0;
      slot_q <= '0;
      slot_valid <= 1'b0;
      slot_last <= 1'b0;
      slot_delay <= '0;
      slot_layer <= '0;
    end else begin
      slot_i <= slot_next[15:0];
      slot_q <= slot_next[31:16];
      slot_valid <= reading && (slots_left != 8'd0);
      slot_last <= take && dump_end;
      if (reading) begin
        slot_delay <= dump_delay;
        slot_layer <= dump_layer;
      end
    end
  end

  // Magnitude squared, stage 1: with x = 256 h + l, x^2 = {h^2, l^2} + (h l << 9)
  logic [14:0] high_square_i;
  logic [15:0] low_square_i;
  logic [14:0] high_square_q;
  logic [15:0] low_square_q;
  logic [16:0] cross_i;
  logic [16:0] cross_q;
  logic [31:0] squares;
  logic [17:0] crosses;
  logic square_valid;
  logic square_last;
  logic [5:0] square_delay;
  logic [1:0] square_layer;

  assign high_square_i = 15'($signed(slot_i[15:8]) * $signed(slot_i[15:8]));
  assign low_square_i = slot_i[7:0] * slot_i[7:0];
  assign high_square_q = 15'($signed(slot_q[15:8]) * $signed(slot_q[15:8]));
  assign low_square_q = slot_q[7:0] * slot_q[7:0];
  assign cross_i = 17'($signed(slot_i[15:8]) * $signed({1'b0, slot_i[7:0]}));
  assign cross_q = 17'($signed(slot_q[15:8]) * $signed({1'b0, slot_q[7:0]}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      squares <= '0;
      crosses <= '0;
      square_valid <= 1'b0;
      square_last <= 1'b0;
      square_delay <= '0;
      square_layer <= '0;
    end else begin
      squares <= {1'b0, high_square_i, low_square_i} + {1'b0, high_square_q, low_square_q};
      crosses <= {cross_i[16], cross_i} + {cross_q[16], cross_q};
      square_valid <= slot_valid;
      square_last <= slot_last;
      square_delay <= slot_delay;
      square_layer <= slot_layer;
    end
  end

  // Magnitude squared, stage 2: I^2 + Q^2
  logic [31:0] magnitude;
  logic magnitude_valid;
  logic magnitude_last;
  logic [5:0] magnitude_delay;
  logic [1:0] magnitude_layer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude <= '0;
      magnitude_valid <= 1'b0;
      magnitude_last <= 1'b0;
      magnitude_delay <= '0;
      magnitude_layer <= '0;
    end else begin
      magnitude <= squares + {{5{crosses[17]}}, crosses, 9'd0};
      magnitude_valid <= square_valid;
      magnitude_last <= square_last;
      magnitude_delay <= square_delay;
      magnitude_layer <= square_layer;
    end
  end

  // Energy accumulator
  logic [32:0] energy;
  logic [33:0] energy_next;
  logic energy_done;
  logic [5:0] energy_delay;
  logic [5:0] energy_back;
  logic [1:0] energy_layer;

  assign energy_next = {1'b0, energy_done ? 33'd0 : energy}
                     + {2'b00, magnitude_valid ? magnitude : 32'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy <= '0;
      energy_done <= 1'b0;
      energy_delay <= '0;
      energy_back <= '0;
      energy_layer <= '0;
    end else begin
      energy <= energy_next[32:0];
      energy_done <= magnitude_last;
      energy_delay <= magnitude_delay;
      energy_back <= magnitude_delay - complement;
      energy_layer <= magnitude_layer;
    end
  end

  // Held energy and arrivals
  logic [32:0] pending_energy;
  logic [5:0] pending_delay;
  logic [5:0] pending_back;
  logic [1:0] pending_layer;
  logic [32:0] arrive_energy;
  logic [5:0] arrive_delay;
  logic [1:0] arrive_layer;

  assign arrive = !locked && (pending_valid || energy_done);
  assign arrive_energy = pending_valid ? pending_energy : energy;
  assign arrive_delay = pending_valid ? pending_delay : energy_delay;
  assign arrive_layer = pending_valid ? pending_layer : energy_layer;
  assign arrive_last = arrive && (arrive_delay == last_delay);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_energy <= '0;
      pending_delay <= '0;
      pending_back <= '0;
      pending_layer <= '0;
    end else begin
      if (energy_done && locked) begin
        pending_valid <= 1'b1;
        pending_energy <= energy;
        pending_delay <= energy_delay;
        pending_back <= energy_back;
        pending_layer <= energy_layer;
      end else if (arrive) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // Energy store, one clock gate an entry
  logic [32:0] store [UNITS_MAX];
  logic [UNITS_MAX-1:0] store_clock;

  for (genvar t = 0; t < UNITS_MAX; t++) begin : entry
    csi_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (arrive && (arrive_delay == 6'(t))),
      .scan_en   (scan_en),
      .gated_clk (store_clock[t])
    );

    logic [32:0] value;

    always_ff @(posedge store_clock[t]) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= arrive_energy;
      end
    end

    assign store[t] = value;
  end

  // Read port, shared by the window sums and the passes
  logic [5:0] pass_address;
  logic [5:0] read_address;
  logic [32:0] read_energy;
  logic update_valid;
  logic [32:0] update_energy;
  logic [5:0] update_delay;
  logic [5:0] update_back;
  logic [32:0] read_next;

  // The addresses t - (N3 - W) and t - W are formed a cycle ahead, so the read path holds no subtract
  always_comb begin
    if (state == PASS) begin
      read_address = pass_address;
    end else if (update_valid) begin
      read_address = update_back;
    end else if (pending_valid) begin
      read_address = pending_back;
    end else begin
      read_address = energy_back;
    end
  end

  always_comb begin
    read_next = '0;
    for (int t = 0; t < UNITS_MAX; t++) begin
      if (read_address == 6'(t)) begin
        read_next = read_next | store[t];
      end
    end
  end

  // Window sums, step 1: the new energy goes into the window sum, the complement sum and the
  // total, and the complement loses E[t - (N3 - W)]. The window loses E[t - W] a cycle later,
  // which is free because delays finish at least two cycles apart.
  logic leaving_complement;
  logic late_valid;
  logic leaving_window;
  logic [37:0] window_sum;
  logic [37:0] complement_sum;
  logic [37:0] total;
  logic [37:0] complement_loss;

  assign complement_loss = leaving_complement ? {5'd0, read_energy} : 38'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_energy <= '0;
      update_delay <= '0;
      update_back <= '0;
      leaving_complement <= 1'b0;
      window_sum <= '0;
      complement_sum <= '0;
      total <= '0;
    end else begin
      update_valid <= arrive;
      update_energy <= arrive_energy;
      update_delay <= arrive_delay;
      update_back <= arrive_delay - window;
      leaving_complement <= (arrive_delay >= complement);
      if (update_valid) begin
        window_sum <= ((update_delay == 6'd0) ? 38'd0 : window_sum) + {5'd0, update_energy};
      end else if (late_valid && leaving_window) begin
        window_sum <= window_sum - {5'd0, read_energy};
      end
      if (update_valid) begin
        complement_sum <= ((update_delay == 6'd0) ? 38'd0 : complement_sum) + {5'd0, update_energy} - complement_loss;
        total <= ((update_delay == 6'd0) ? 38'd0 : total) + {5'd0, update_energy};
      end
    end
  end

  // Window sums, step 2: the window loses E[t - W], and the weakest complement so far gives
  // the best wrapping window, which starts at t + 1
  logic [5:0] late_delay;
  logic [37:0] least_sum;
  logic [5:0] least_start;
  logic wrap_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
      late_delay <= '0;
      leaving_window <= 1'b0;
      least_sum <= '0;
      least_start <= '0;
    end else begin
      late_valid <= update_valid;
      late_delay <= update_delay;
      leaving_window <= (update_delay >= window);
      if (wrap_final) begin
        least_sum <= total - least_sum;
      end else if (late_valid && wrap_possible && (late_delay >= complement) && (late_delay < last_delay)) begin
        if ((late_delay == complement) || (complement_sum < least_sum)) begin
          least_sum <= complement_sum;
          least_start <= late_delay + 6'd1;
        end
      end
    end
  end

  // Window sums, step 3: the best plain window
  logic check_valid;
  logic [5:0] check_delay;
  logic [37:0] best_sum;
  logic [5:0] best_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_delay <= '0;
      best_sum <= '0;
      best_start <= '0;
    end else begin
      check_valid <= late_valid;
      check_delay <= late_delay;
      if (check_valid && (check_delay >= window - 6'd1)) begin
        if ((check_delay == window - 6'd1) || (window_sum > best_sum)) begin
          best_sum <= window_sum;
          best_start <= check_delay - (window - 6'd1);
        end
      end
    end
  end

  // Selection sequence
  logic [1:0] window_step;
  logic window_wraps;
  logic [5:0] wrap_end;
  logic [5:0] first_address;
  logic [4:0] pass_count;
  logic [3:0] pass_number;
  logic pass_end;
  logic pass_final;
  logic [4:0] scan_offset;
  logic [5:0] scan_delay;

  assign first_address = window_wraps ? 6'd0 : select_start;
  assign wrap_final = (state == WINDOW) && (window_step == 2'd2);
  assign pass_end = (pass_count == 5'(window - 6'd1));
  assign pass_final = pass_end && (pass_number == 4'(delays - 5'd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      window_step <= '0;
      window_wraps <= 1'b0;
      wrap_end <= '0;
      pass_address <= '0;
      pass_count <= '0;
      pass_number <= '0;
      scan_offset <= '0;
      scan_delay <= '0;
      select_start <= '0;
      select_layer <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (arrive_last) begin
            state <= WINDOW;
            window_step <= '0;
            select_layer <= arrive_layer;
          end
        end
        WINDOW: begin
          window_step <= window_step + 2'd1;
          if (window_step == 2'd3) begin
            state <= SETUP;
            if (wrap_possible && (least_sum > best_sum)) begin
              select_start <= least_start;
            end else begin
              select_start <= best_start;
            end
          end
        end
        SETUP: begin
          state <= PASS;
          window_wraps <= ({1'b0, select_start} + {1'b0, window}) > {1'b0, units};
          wrap_end <= select_start + window - units - 6'd1;
          pass_address <= (({1'b0, select_start} + {1'b0, window}) > {1'b0, units}) ? 6'd0 : select_start;
          pass_count <= '0;
          pass_number <= '0;
        end
        PASS: begin
          if (pass_final) begin
            state <= DRAIN;
          end
          if (pass_end) begin
            pass_count <= '0;
            pass_number <= pass_number + 4'd1;
            pass_address <= first_address;
          end else begin
            pass_count <= pass_count + 5'd1;
            pass_address <= (window_wraps && (pass_address == wrap_end)) ? select_start : pass_address + 6'd1;
          end
        end
        DRAIN: begin
          state <= SCAN;
          scan_offset <= 5'(window - 6'd1);
          scan_delay <= window_wraps ? wrap_end : select_start + window - 6'd1;
        end
        SCAN: begin
          scan_offset <= scan_offset - 5'd1;
          scan_delay <= (scan_delay == 6'd0) ? last_delay : scan_delay - 6'd1;
          if (scan_offset == 5'd0) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Read register, one cycle behind the address
  logic [5:0] read_delay;
  logic read_valid;
  logic read_pass_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_energy <= '0;
      read_delay <= '0;
      read_valid <= 1'b0;
      read_pass_end <= 1'b0;
    end else begin
      read_energy <= read_next;
      read_delay <= pass_address;
      read_valid <= (state == PASS);
      read_pass_end <= (state == PASS) && pass_end;
    end
  end

  // Strongest delay not yet chosen; passes run back to back because the winner's flag is
  // set before the next pass's first compare
  logic [UNITS_MAX-1:0] chosen;
  logic [5:0] chosen_index;
  logic chosen_bit;
  logic [32:0] strongest_energy;
  logic [5:0] strongest_delay;
  logic strongest_held;
  logic candidate;
  logic [5:0] winner;

  assign chosen_index = (state == SCAN) ? scan_delay : read_delay;
  always_comb begin
    chosen_bit = 1'b0;
    for (int t = 0; t < UNITS_MAX; t++) begin
      if (chosen_index == 6'(t)) begin
        chosen_bit = chosen[t];
      end
    end
  end

  assign candidate = read_valid && !chosen_bit && (!strongest_held || (read_energy > strongest_energy));
  assign winner = candidate ? read_delay : strongest_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen <= '0;
      strongest_energy <= '0;
      strongest_delay <= '0;
      strongest_held <= 1'b0;
    end else begin
      if (state == SETUP) begin
        chosen <= '0;
      end else if (read_pass_end) begin
        chosen[winner] <= 1'b1;
      end
      if (candidate) begin
        strongest_energy <= read_energy;
        strongest_delay <= read_delay;
      end
      strongest_held <= (strongest_held || candidate) && !read_pass_end;
    end
  end

  // Offsets, shifted in from the top of the window down so that o[0] ends lowest
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_offsets <= '0;
      select_done <= 1'b0;
    end else begin
      if (state == DRAIN) begin
        select_offsets <= '0;
      end else if ((state == SCAN) && chosen_bit) begin
        select_offsets <= {select_offsets[74:0], scan_offset};
      end
      select_done <= (state == SCAN) && (scan_offset == 5'd0);
    end
  end

  // Checks of the interface and of the held energy
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (reading) begin
        assert (dump_delay < units)
          else $error("csi_delay_sel: delay %0d not below N3 %0d", dump_delay, units);
        assert ((dump_delay == 6'd0) || (dump_delay == slot_delay) || (dump_delay == slot_delay + 6'd1))
          else $error("csi_delay_sel: delay %0d out of order after %0d", dump_delay, slot_delay);
      end
      assert (!(energy_done && locked && pending_valid))
        else $error("csi_delay_sel: a second delay finished while the store was held");
      assert (!(energy_done && pending_valid && !locked))
        else $error("csi_delay_sel: a delay finished while the held one was written");
      assert (!(arrive && update_valid))
        else $error("csi_delay_sel: delays finished in consecutive cycles");
      assert (!energy_next[33])
        else $error("csi_delay_sel: energy overflow");
    end
  end

endmodule
