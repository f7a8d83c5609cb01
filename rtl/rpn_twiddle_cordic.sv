// ============================================================================
// rpn_twiddle_cordic.sv  Sequential CORDIC filling the octant tables
// ============================================================================
module rpn_twiddle_cordic (
  input  logic        clk,
  input  logic        rst_n,
  output logic        write,
  output logic [7:0]  address,
  output logic [31:0] data,
  output logic        ready
);

  // Angles in units of 2^-26 turn, x and y in Q1.23
  localparam logic signed [24:0] START = 25'sd5094007;

  logic [7:0]         entry;
  logic [4:0]         iteration;
  logic               rotating;
  logic               filled;
  logic               settled;
  logic signed [24:0] x;
  logic signed [24:0] y;
  logic signed [26:0] z;

  // --------------------------------------------------------------------------
  // Arctangent constants
  // --------------------------------------------------------------------------
  logic signed [26:0] arctan;
  logic signed [26:0] arctan_next;
  logic [4:0]         iteration_next;

  assign iteration_next = rotating ? iteration + 5'd1 : 5'd0;

  always_comb begin
    case (iteration_next)
      5'd0:    arctan_next = 27'sd8388608;
      5'd1:    arctan_next = 27'sd4952084;
      5'd2:    arctan_next = 27'sd2616545;
      5'd3:    arctan_next = 27'sd1328199;
      5'd4:    arctan_next = 27'sd666677;
      5'd5:    arctan_next = 27'sd333664;
      5'd6:    arctan_next = 27'sd166872;
      5'd7:    arctan_next = 27'sd83441;
      5'd8:    arctan_next = 27'sd41721;
      5'd9:    arctan_next = 27'sd20861;
      5'd10:   arctan_next = 27'sd10430;
      5'd11:   arctan_next = 27'sd5215;
      5'd12:   arctan_next = 27'sd2608;
      5'd13:   arctan_next = 27'sd1304;
      5'd14:   arctan_next = 27'sd652;
      5'd15:   arctan_next = 27'sd326;
      5'd16:   arctan_next = 27'sd163;
      5'd17:   arctan_next = 27'sd81;
      5'd18:   arctan_next = 27'sd41;
      5'd19:   arctan_next = 27'sd20;
      5'd20:   arctan_next = 27'sd10;
      5'd21:   arctan_next = 27'sd5;
      5'd22:   arctan_next = 27'sd3;
      default: arctan_next = 27'sd1;
    endcase
  end

  // --------------------------------------------------------------------------
  // Rotation step
  // --------------------------------------------------------------------------
  logic signed [24:0] x_shifted;
  logic signed [24:0] y_shifted;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [24:0] cos_rounded;
  logic signed [24:0] sin_rounded;
  // verilator lint_on UNUSEDSIGNAL

  assign x_shifted   = x >>> iteration;
  assign y_shifted   = y >>> iteration;
  assign cos_rounded = (x + 25'sd128) >>> 8;
  assign sin_rounded = (y + 25'sd128) >>> 8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry     <= 8'd0;
      iteration <= 5'd0;
      arctan    <= 27'sd8388608;
      rotating  <= 1'b1;
      filled    <= 1'b0;
      settled   <= 1'b0;
      x         <= START;
      y         <= 25'sd0;
      z         <= 27'sd0;
      write     <= 1'b0;
      address   <= 8'd0;
      data      <= 32'd0;
      ready     <= 1'b0;
    end else begin
      // Ready follows the last write through the table's request register
      write   <= 1'b0;
      settled <= filled;
      ready   <= settled;
      arctan  <= arctan_next;
      if (rotating) begin
        if (z >= 0) begin
          x <= x - y_shifted;
          y <= y + x_shifted;
          z <= z - arctan;
        end else begin
          x <= x + y_shifted;
          y <= y - x_shifted;
          z <= z + arctan;
        end
        iteration <= iteration + 5'd1;
        if (iteration == 5'd23) begin
          rotating <= 1'b0;
        end
      end else if (!filled) begin
        // Store the entry and start the next angle
        write     <= 1'b1;
        address   <= entry;
        data      <= {sin_rounded[15:0], cos_rounded[15:0]};
        entry     <= entry + 8'd1;
        iteration <= 5'd0;
        x         <= START;
        y         <= 25'sd0;
        z         <= 27'({entry + 8'd1, 15'd0});
        rotating  <= (entry != 8'd255);
        filled    <= (entry == 8'd255);
      end
    end
  end

endmodule
