// Reset X check bench

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF_NS = 6.26;
  localparam real FABRIC_HALF_NS = 10.0;
  localparam int CHECK_CYCLES = 200;

  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        core_rst_n;
  logic        fabric_rst_n;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        dec_valid;
  logic [1:0]  dec_symbol;
  logic [7:0]  dec_value;
  logic [15:0] dec_reliability;
  logic        wake;
  logic [1:0]  wake_bits;
  logic        scan_enable = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  int unknown_count [0:6];
  int samples;
  bit checking;

  bootstrap_detector dut (.*);

  // Run both clocks
  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(FABRIC_HALF_NS) fabric_clk = ~fabric_clk;

  // Sample the control outputs mid-cycle
  task automatic sample(string clock_name);
    logic [6:0] unknown;
    unknown[0] = $isunknown(s_axis_tready);
    unknown[1] = $isunknown(ahb_hreadyout);
    unknown[2] = $isunknown(ahb_hresp);
    unknown[3] = $isunknown(dec_valid);
    unknown[4] = $isunknown(wake);
    unknown[5] = $isunknown(wake_bits);
    unknown[6] = $isunknown(scan_out);
    samples++;
    for (int index = 0; index < 7; index++) begin
      if (unknown[index]) begin
        if (unknown_count[index] == 0) begin
          $display("reset_x: %s unknown at %0t ps (%s)", output_name(index), $time, clock_name);
        end
        unknown_count[index]++;
      end
    end
  endtask

  function automatic string output_name(int index);
    case (index)
      0: return "s_axis_tready";
      1: return "ahb_hreadyout";
      2: return "ahb_hresp";
      3: return "dec_valid";
      4: return "wake";
      5: return "wake_bits";
      default: return "scan_out";
    endcase
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      sample("core_clk falling edge");
    end
  end

  always @(negedge fabric_clk) begin
    if (checking) begin
      sample("fabric_clk falling edge");
    end
  end

  initial begin
    int failed;

    // Assert both resets 1 ns after a fabric edge
    $display("reset_x: all state unknown, resets unknown until 11 ns");
    #11;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    $display("reset_x: both resets asserted at %0t ps", $time);

    // Hold them for the minimum length, 80 ns, and release after a fabric edge
    #80;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    $display("reset_x: both resets released at %0t ps", $time);
    sample("release");
    checking = 1'b1;

    // Check the outputs for a while
    repeat (CHECK_CYCLES) @(posedge core_clk);
    checking = 1'b0;
    failed = 0;
    for (int index = 0; index < 6; index++) begin
      $display("CHECK %s: unknown in %0d of %0d samples: %s", output_name(index), unknown_count[index], samples,
               unknown_count[index] == 0 ? "PASS" : "FAIL");
      if (unknown_count[index] != 0) begin
        failed++;
      end
    end

    // Report scan_out without judging it
    // In a stitched netlist it shows the last register of each chain, which has no reset; it carries data only in shift.
    $display("INFO %s: unknown in %0d of %0d samples, not a control output", output_name(6), unknown_count[6], samples);
    $display("%0d passed, %0d failed", 6 - failed, failed);
    $display("reset_x: %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
