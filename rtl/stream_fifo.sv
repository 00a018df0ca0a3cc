module stream_fifo #(
  parameter int WIDTH = 65,
  parameter int DEPTH = 8
) (
  input  logic             write_clock,
  input  logic             write_reset_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,
  input  logic             read_clock,
  input  logic             read_reset_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);

  // the top two bits of a Gray pointer differ from the read pointer's when full
  localparam logic [ADDRESS_WIDTH:0] FULL_DIFFERENCE = {2'b11, {(ADDRESS_WIDTH - 1){1'b0}}};

  logic [WIDTH-1:0]       entries [DEPTH];

  logic [ADDRESS_WIDTH:0] write_pointer;
  logic [ADDRESS_WIDTH:0] write_pointer_next;
  logic [ADDRESS_WIDTH:0] write_gray;
  logic [ADDRESS_WIDTH:0] write_gray_next;
  logic [ADDRESS_WIDTH:0] read_gray_at_write;
  logic                   write_advance;

  logic [ADDRESS_WIDTH:0] read_pointer;
  logic [ADDRESS_WIDTH:0] read_pointer_next;
  logic [ADDRESS_WIDTH:0] read_gray;
  logic [ADDRESS_WIDTH:0] read_gray_next;
  logic [ADDRESS_WIDTH:0] write_gray_at_read;
  logic                   read_advance;

  // write side
  assign write_advance = write_valid & write_ready;
  assign write_pointer_next = write_pointer + {{ADDRESS_WIDTH{1'b0}}, write_advance};
  assign write_gray_next = write_pointer_next ^ (write_pointer_next >> 1);

  synchronizer #(
    .WIDTH (ADDRESS_WIDTH + 1)
  ) u_read_gray_at_write (
    .clock    (write_clock),
    .reset_n  (write_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_at_write)
  );

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      write_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_gray_next;
      write_ready <= (write_gray_next != (read_gray_at_write ^ FULL_DIFFERENCE));
    end
  end

  always_ff @(posedge write_clock) begin
    if (write_advance) begin
      entries[write_pointer[ADDRESS_WIDTH-1:0]] <= write_data;
    end
  end

  // read side, the entry is read across domains once its pointer has passed
  // the synchronizer
  assign read_advance = read_valid & read_ready;
  assign read_pointer_next = read_pointer + {{ADDRESS_WIDTH{1'b0}}, read_advance};
  assign read_gray_next = read_pointer_next ^ (read_pointer_next >> 1);

  synchronizer #(
    .WIDTH (ADDRESS_WIDTH + 1)
  ) u_write_gray_at_read (
    .clock    (read_clock),
    .reset_n  (read_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_at_read)
  );

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_gray_next;
      read_valid <= (read_gray_next != write_gray_at_read);
    end
  end

  assign read_data = entries[read_pointer[ADDRESS_WIDTH-1:0]];

endmodule
