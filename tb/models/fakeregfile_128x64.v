module fakeregfile_128x64 (
  output     [63:0]  rdata_out,
  input      [6:0]   raddr_in,
  input              ren_in,
  input      [63:0]  wdata_in,
  input      [6:0]   waddr_in,
  input              wen_in,
  input      [63:0]  wmask_in,
  input              rclk,
  input              wclk
);

  // a read and a write of one address at one time step return neither word
  localparam [63:0] COLLISION = {32{2'b10}};
  localparam [63:0] IDLE_READ = {32{2'b01}};

  reg      [63:0]  memory [0:127];

  reg      [63:0]  read_word;
  reg      [6:0]   read_address;
  reg              read_enabled;
  realtime         read_time;
  reg      [63:0]  old_word;
  reg      [63:0]  new_word;
  reg      [6:0]   write_address;
  reg              write_enabled;
  realtime         write_time;
  wire             collision;

  initial begin
    read_enabled  = 1'b0;
    write_enabled = 1'b0;
    read_time     = -1.0;
    write_time    = -1.0;
  end

  always @(posedge rclk) begin
    read_time    <= $realtime;
    read_address <= raddr_in;
    read_enabled <= ren_in;
    read_word    <= ren_in ? memory[raddr_in] : IDLE_READ;
  end

  always @(posedge wclk) begin
    write_time    <= $realtime;
    write_address <= waddr_in;
    write_enabled <= wen_in;
    if (wen_in) begin
      old_word         <= memory[waddr_in];
      new_word         <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  assign collision = read_enabled && write_enabled && read_time == write_time && read_address == write_address;
  assign rdata_out = collision ? old_word ^ new_word ^ COLLISION : read_word;

endmodule
