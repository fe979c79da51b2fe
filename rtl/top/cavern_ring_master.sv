// Ring master: frame assembly from the host link and reply serializer

module cavern_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,

  output logic        frame_valid,
  output logic [7:0]  frame_header,
  output logic [15:0] frame_data,

  input  logic        reply_valid,
  input  logic [7:0]  reply_header,
  input  logic [15:0] reply_data
);

  logic [7:0] in_byte;
  logic       in_valid;
  logic [1:0] byte_count;
  logic [7:0] header;
  logic [7:0] data_low;
  logic [1:0] out_count;
  logic [7:0] out_low;
  logic [7:0] out_high;

  // Input register. It is not reset, so that the byte taken at the second edge after the ring
  // reset rises is kept and assembled at the third, when the synchronized reset is released.
  always_ff @(posedge ring_clk) begin
    in_byte <= ring_in;
    in_valid <= ring_in_valid;
  end

  // Frame assembly
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      byte_count <= 2'd0;
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= 1'b0;
      if (in_valid) begin
        case (byte_count)
          2'd0: byte_count <= 2'd1;
          2'd1: byte_count <= 2'd2;
          default: begin
            byte_count <= 2'd0;
            frame_valid <= 1'b1;
          end
        endcase
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_valid) begin
      case (byte_count)
        2'd0: header <= in_byte;
        2'd1: data_low <= in_byte;
        default: begin
          frame_header <= header;
          frame_data <= {in_byte, data_low};
        end
      endcase
    end
  end

  // Reply serializer
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_count <= 2'd0;
      ring_out_valid <= 1'b0;
    end else if (reply_valid) begin
      out_count <= 2'd2;
      ring_out_valid <= 1'b1;
    end else if (out_count != 2'd0) begin
      out_count <= out_count - 2'd1;
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reply_valid) begin
      ring_out <= reply_header;
      out_low <= reply_data[7:0];
      out_high <= reply_data[15:8];
    end else if (out_count == 2'd2) begin
      ring_out <= out_low;
    end else if (out_count == 2'd1) begin
      ring_out <= out_high;
    end
  end

endmodule
