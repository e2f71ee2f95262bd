`timescale 1ns/1ps

// The accesses of one table in both copies at every core edge, on the pin
// values sampled before the edge. The write enables must be equal, and so
// must the address and data of a write. The read enables must be equal, and
// so must the address of a read. An unknown enable counts as an access, so
// its address and data are compared too.
module lockstep_table #(
  parameter string NAME = ""
) (
  input logic          clk,
  input logic          original_write,
  input logic [31:0]   original_write_address,
  input logic [1023:0] original_write_data,
  input logic          original_read,
  input logic [31:0]   original_read_address,
  input logic          changed_write,
  input logic [31:0]   changed_write_address,
  input logic [1023:0] changed_write_data,
  input logic          changed_read,
  input logic [31:0]   changed_read_address
);

  longint cycles = 0;
  longint differences = 0;
  longint writes = 0;
  longint reads = 0;
  longint first_cycle = -1;
  realtime first_difference = -1.0;
  string first_text = "";
  int shown = 0;

  always @(posedge clk) begin
    logic          write [2];
    logic [31:0]   write_address [2];
    logic [1023:0] write_data [2];
    logic          read [2];
    logic [31:0]   read_address [2];
    logic          write_differs;
    logic          read_differs;
    string         text;

    write[0] = $sampled(original_write);
    write_address[0] = $sampled(original_write_address);
    write_data[0] = $sampled(original_write_data);
    read[0] = $sampled(original_read);
    read_address[0] = $sampled(original_read_address);
    write[1] = $sampled(changed_write);
    write_address[1] = $sampled(changed_write_address);
    write_data[1] = $sampled(changed_write_data);
    read[1] = $sampled(changed_read);
    read_address[1] = $sampled(changed_read_address);

    cycles++;
    if (write[0] === 1'b1)
      writes++;
    if (read[0] === 1'b1)
      reads++;

    write_differs = write[0] !== write[1]
                    || (write[0] !== 1'b0 && (write_address[0] !== write_address[1] || write_data[0] !== write_data[1]));
    read_differs = read[0] !== read[1]
                   || (read[0] !== 1'b0 && read_address[0] !== read_address[1]);

    if (write_differs || read_differs) begin
      if (write_differs)
        text = $sformatf("write original %b at address 0x%0h data 0x%0h, changed %b at address 0x%0h data 0x%0h",
                         write[0], write_address[0], write_data[0], write[1], write_address[1], write_data[1]);
      else
        text = $sformatf("read original %b at address 0x%0h, changed %b at address 0x%0h",
                         read[0], read_address[0], read[1], read_address[1]);
      differences++;
      if (first_cycle < 0) begin
        first_cycle = cycles;
        first_difference = $realtime;
        first_text = text;
      end
      if (shown < 4) begin
        shown++;
        $display("LOCKSTEP table difference at %.3f ns, core cycle %0d: %s %s", $realtime, cycles, NAME, text);
      end
    end
  end

  final begin
    $display("LOCKSTEP table %s: %0d of %0d core cycles differ, first at %.3f ns in core cycle %0d; %0d writes, %0d reads",
             NAME, differences, cycles, first_difference, first_cycle, writes, reads);
    $display("LOCKSTEP table %s first difference: %s", NAME, first_text);
  end

endmodule
