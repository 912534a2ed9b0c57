module srr_dft_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             room,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] data
);

  logic [1:0][WIDTH-1:0] entries;
  logic                  write_pointer;
  logic                  read_pointer;
  logic [1:0]            count;
  logic                  take;

  assign room = count != 2'd2;
  assign valid = count != 2'd0;
  assign data = entries[read_pointer];
  assign take = pop && valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end

      if (take) begin
        read_pointer <= ~read_pointer;
      end

      count <= count + 2'(push) - 2'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

endmodule
