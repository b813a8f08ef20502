// Request queue of one bank in two 64x64 register files.
// One entry can be written and one read each cycle. A read needs a request
// credit and its data arrives a cycle later. While the buffer is empty and no
// read is under way, the staging entry goes straight to the bank port, which
// saves the write and the read.
module bucket_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        stage_valid,
  input  logic [63:0] stage_key,
  input  logic [23:0] stage_tag,
  input  logic [7:0]  stage_row,
  input  logic        stage_rewrite,
  output logic        stage_take,

  input  logic [3:0]  credits,
  output logic        request_valid,
  output logic [63:0] request_key,
  output logic [23:0] request_tag,
  output logic [7:0]  request_row,
  output logic        request_rewrite,
  output logic        empty
);

  logic [6:0]  count;
  logic [5:0]  write_address;
  logic [5:0]  read_address;
  logic        read_pending;
  logic        credit_free;
  logic        bypass;
  logic        write;
  logic        read;
  logic [63:0] info_in;
  logic [63:0] info_out;
  logic [63:0] key_out;

  // A credit is spoken for by a read whose data has not yet arrived
  assign credit_free = credits > {3'd0, read_pending};
  assign bypass = stage_valid && count == 7'd0 && !read_pending && credit_free;
  assign write = stage_valid && !bypass && count != 7'd64;
  assign read = count != 7'd0 && credit_free;
  assign stage_take = bypass || write;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      count <= '0;
      write_address <= '0;
      read_address <= '0;
      read_pending <= 1'b0;
    end else begin
      count <= count + 7'(write) - 7'(read);
      write_address <= write_address + 6'(write);
      read_address <= read_address + 6'(read);
      read_pending <= read;
    end
  end

  // Storage: key, and tag, row and pass
  assign info_in = {31'd0, stage_rewrite, stage_row, stage_tag};

  regfile_64x64 u_key_store (
    .clk           (clk),
    .write         (write),
    .write_address (write_address),
    .write_data    (stage_key),
    .read          (read),
    .read_address  (read_address),
    .read_data     (key_out)
  );

  regfile_64x64 u_info_store (
    .clk           (clk),
    .write         (write),
    .write_address (write_address),
    .write_data    (info_in),
    .read          (read),
    .read_address  (read_address),
    .read_data     (info_out)
  );

  // To the bank port
  assign request_valid = read_pending || bypass;
  assign request_key = read_pending ? key_out : stage_key;
  assign request_tag = read_pending ? info_out[23:0] : stage_tag;
  assign request_row = read_pending ? info_out[31:24] : stage_row;
  assign request_rewrite = read_pending ? info_out[32] : stage_rewrite;
  assign empty = count == 7'd0 && !read_pending;

endmodule
