// Frame capture, sample macro write and write time on the front-end clock.
module edt_sample_write (
  input  logic         clk_fe,
  input  logic         rst_fe_n,      // front-end reset, synchronized
  input  logic         rst_start_n,   // front-end and core reset together, synchronized
  input  logic         fe_valid,
  input  logic [127:0] fe_data,
  output logic         wr_enable,
  output logic [8:0]   wr_addr,
  output logic [127:0] wr_data,
  output logic [11:0]  wr_time_gray,
  output logic         started,
  output logic         start_toggle
);

  // CAPTURE AT THE PINS
  logic         frame_valid;
  logic [127:0] frame_data;

  always_ff @(posedge clk_fe or negedge rst_fe_n) begin
    if (!rst_fe_n) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= fe_valid;
    end
  end

  always_ff @(posedge clk_fe) begin
    frame_data <= fe_data;
  end

  // STARTED FLAG AND WRITE TIME
  logic        advance;
  logic        was_started;
  logic [11:0] write_time;

  assign advance = frame_valid | started;

  always_ff @(posedge clk_fe or negedge rst_fe_n) begin
    if (!rst_fe_n) begin
      started <= 1'b0;
    end else if (frame_valid) begin
      started <= 1'b1;
    end
  end

  // After a front-end reset the count is cleared only on the second edge,
  // so the core sees started drop before the write time jumps back to 0.
  always_ff @(posedge clk_fe or negedge rst_start_n) begin
    if (!rst_start_n) begin
      was_started <= 1'b0;
      write_time  <= '0;
    end else begin
      was_started <= started;
      if (advance) begin
        write_time <= write_time + 12'd1;
      end else if (!was_started) begin
        write_time <= '0;
      end
    end
  end

  // START TOGGLE
  always_ff @(posedge clk_fe or negedge rst_start_n) begin
    if (!rst_start_n) begin
      start_toggle <= 1'b0;
    end else if (frame_valid && !started) begin
      start_toggle <= ~start_toggle;
    end
  end

  // MACRO WRITE REGISTERS
  always_ff @(posedge clk_fe or negedge rst_fe_n) begin
    if (!rst_fe_n) begin
      wr_enable <= 1'b0;
    end else begin
      wr_enable <= advance;
    end
  end

  always_ff @(posedge clk_fe) begin
    wr_addr <= write_time[8:0];
    wr_data <= frame_valid ? frame_data : '0;
  end

  // GRAY WRITE TIME
  // The Gray code changes on the same edge as the macro write of the sample it counts.
  always_ff @(posedge clk_fe or negedge rst_start_n) begin
    if (!rst_start_n) begin
      wr_time_gray <= '0;
    end else begin
      wr_time_gray <= write_time ^ (write_time >> 1);
    end
  end

endmodule
