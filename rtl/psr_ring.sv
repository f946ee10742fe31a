// Ring of the last 256 raw records in two 256x128 SRAMs at one address.
// A read of word 0 fetches the whole record into a 256-bit holding register,
// so that words 1 to 7 come from the same record. A record write has the SRAMs
// first, and a fetch waits for the next free clock.
module psr_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         read,
  input  logic [10:0]  read_address,
  output logic         read_ack,
  output logic [31:0]  read_data
);

  logic         fetch_pending;
  logic         fetch_issued;
  logic [7:0]   fetch_address;
  logic         memory_enable;
  logic [7:0]   memory_address;
  logic [127:0] low_data;
  logic [127:0] high_data;
  logic [255:0] hold;

  assign memory_enable = write || fetch_pending;
  assign memory_address = write ? write_address : fetch_address;

  psr_sram_256x128 u_low (
    .clk   (clk),
    .ce    (memory_enable),
    .we    (write),
    .addr  (memory_address),
    .wdata (write_data[127:0]),
    .rdata (low_data)
  );

  psr_sram_256x128 u_high (
    .clk   (clk),
    .ce    (memory_enable),
    .we    (write),
    .addr  (memory_address),
    .wdata (write_data[255:128]),
    .rdata (high_data)
  );

  // fetch control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
      fetch_issued <= 1'b0;
    end else begin
      if (read && read_address[2:0] == 3'd0) begin
        fetch_pending <= 1'b1;
      end else if (!write) begin
        fetch_pending <= 1'b0;
      end
      fetch_issued <= fetch_pending && !write;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      fetch_address <= read_address[10:3];
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issued) begin
      hold <= {high_data, low_data};
    end
  end

  // answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ack <= 1'b0;
    end else begin
      read_ack <= fetch_issued || (read && read_address[2:0] != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issued) begin
      read_data <= low_data[31:0];
    end else if (read) begin
      read_data <= hold[32*read_address[2:0] +: 32];
    end
  end

endmodule
