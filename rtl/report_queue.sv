// Report queue

module report_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        push_valid,
  input  logic [63:0] push_data,
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,
  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_address,
  output logic [63:0] ram_write_data,
  input  logic [63:0] ram_read_data,
  output logic        drop,
  output logic        empty
);

  logic        buffer_valid;
  logic [63:0] buffer_data;
  logic [8:0]  stored;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        in_flight;

  logic        bypass;
  logic        push_write;
  logic        read_base;
  logic        read_room_idle;
  logic        read_room_pop;
  logic        read_issue;
  logic        arrival;
  logic [63:0] arrival_data;
  logic        pop;

  // Steer a push past the SRAM only when nothing is queued ahead of it
  assign bypass = push_valid && stored == 9'd0 && !in_flight && !buffer_valid;
  assign push_write = push_valid && !bypass && !stored[8];

  // Read ahead while the buffer has room for the returning word. The
  // ready input reaches the SRAM enable through two gates, because a
  // transfer in this cycle frees the room that the read will fill.
  assign read_base = stored != 9'd0 && !push_write;
  assign read_room_idle = !rpt_valid || (!buffer_valid && !in_flight);
  assign read_room_pop = rpt_valid && !(buffer_valid && in_flight);
  assign read_issue = read_base && (read_room_idle || (rpt_ready && read_room_pop));

  assign ram_enable = push_write || read_issue;
  assign ram_write = push_write;
  assign ram_address = push_write ? write_pointer : read_pointer;
  assign ram_write_data = push_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      stored <= 9'd0;
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      in_flight <= 1'b0;
    end else begin
      if (push_write) begin
        write_pointer <= write_pointer + 8'd1;
        stored <= stored + 9'd1;
      end else if (read_issue) begin
        stored <= stored - 9'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 8'd1;
      end
      in_flight <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drop <= 1'b0;
    end else begin
      drop <= push_valid && !bypass && stored[8];
    end
  end

  // Fill the output registers in order
  assign arrival = in_flight || bypass;
  assign arrival_data = in_flight ? ram_read_data : push_data;
  assign pop = rpt_valid && rpt_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      rpt_valid <= 1'b0;
      rpt_data <= 64'd0;
    end else if (!rpt_valid || rpt_ready) begin
      rpt_valid <= buffer_valid || arrival;
      rpt_data <= buffer_valid ? buffer_data : arrival_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= 1'b0;
    end else if (buffer_valid) begin
      buffer_valid <= !pop || arrival;
    end else begin
      buffer_valid <= rpt_valid && !pop && arrival;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival) begin
      buffer_data <= arrival_data;
    end
  end

  assign empty = !rpt_valid && !buffer_valid && !in_flight && stored == 9'd0;

endmodule
