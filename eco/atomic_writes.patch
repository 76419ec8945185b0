diff -ruN a/rtl/phasemeter/config_bus.sv b/rtl/phasemeter/config_bus.sv
--- a/rtl/phasemeter/config_bus.sv
+++ b/rtl/phasemeter/config_bus.sv
@@ -32,7 +32,8 @@
   output logic         response_load,
   output logic [1:0]   response_kind,
   output logic [31:0]  response_data,
-  input  logic         response_pending
+  input  logic         response_pending,
+  input  logic         write_kept
 );
 
   localparam logic [1:0] KIND_WRITE = 2'd0;
@@ -63,7 +64,8 @@
   logic        top_register;
   logic        top_coefficient;
 
-  assign start = (state == IDLE) && command_valid && !command_done;
+  // Wait while a register write is kept for the end of a pilot correction
+  assign start = (state == IDLE) && command_valid && !command_done && !write_kept;
 
   // Load the bus address and data through a gated clock
   clock_gate u_bus_gate (
diff -ruN a/rtl/phasemeter/config_regs.sv b/rtl/phasemeter/config_regs.sv
--- a/rtl/phasemeter/config_regs.sv
+++ b/rtl/phasemeter/config_regs.sv
@@ -18,6 +18,8 @@
   output logic [63:0] pilot_ref,
   output logic        bank_request,
   input  logic        bank_active,
+  input  logic        correction_busy,
+  output logic        write_kept,
 
   input  logic        frame_slip,
   output logic        frame_slip_clear,
@@ -42,6 +44,11 @@
   logic        scale_clk;
   logic        ref_low_clk;
   logic        ref_high_clk;
+  logic        ref_hold_clk;
+  logic [31:0] ref_hold;
+  logic        kept_write;
+  logic        scale_apply;
+  logic        ref_apply;
   logic        status_clear;
   logic [7:0]  rx_errors;
   logic [7:0]  dropped_frames;
@@ -81,10 +88,26 @@
     end
   end
 
+  // PILOT_SCALE and PILOT_REF change only between pilot corrections, so
+  // that one correction uses one value. A write during a correction is
+  // kept, and the command path waits until it is applied, so that wdata and
+  // address still hold it then.
+  assign kept_write  = (write || write_kept) && (address == ADDRESS_PILOT_SCALE || address == ADDRESS_PILOT_REF_HI);
+  assign scale_apply = kept_write && (address == ADDRESS_PILOT_SCALE) && !correction_busy;
+  assign ref_apply   = kept_write && (address == ADDRESS_PILOT_REF_HI) && !correction_busy;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      write_kept <= 1'b0;
+    end else begin
+      write_kept <= kept_write && correction_busy;
+    end
+  end
+
   // Wide registers on gated clocks
   clock_gate u_scale_gate (
     .clk       (clk),
-    .enable    (write && address == ADDRESS_PILOT_SCALE),
+    .enable    (scale_apply),
     .scan_en   (scan_en),
     .gated_clk (scale_clk)
   );
@@ -97,10 +120,26 @@
     end
   end
 
-  clock_gate u_ref_low_gate (
+  // Hold the low half of PILOT_REF until the high half is written
+  clock_gate u_ref_hold_gate (
     .clk       (clk),
     .enable    (write && address == ADDRESS_PILOT_REF_LO),
     .scan_en   (scan_en),
+    .gated_clk (ref_hold_clk)
+  );
+
+  always_ff @(posedge ref_hold_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ref_hold <= '0;
+    end else begin
+      ref_hold <= wdata;
+    end
+  end
+
+  clock_gate u_ref_low_gate (
+    .clk       (clk),
+    .enable    (ref_apply),
+    .scan_en   (scan_en),
     .gated_clk (ref_low_clk)
   );
 
@@ -108,13 +147,13 @@
     if (!rst_n) begin
       pilot_ref_low <= '0;
     end else begin
-      pilot_ref_low <= wdata;
+      pilot_ref_low <= ref_hold;
     end
   end
 
   clock_gate u_ref_high_gate (
     .clk       (clk),
-    .enable    (write && address == ADDRESS_PILOT_REF_HI),
+    .enable    (ref_apply),
     .scan_en   (scan_en),
     .gated_clk (ref_high_clk)
   );
diff -ruN a/rtl/phasemeter/control.sv b/rtl/phasemeter/control.sv
--- a/rtl/phasemeter/control.sv
+++ b/rtl/phasemeter/control.sv
@@ -46,10 +46,12 @@
   input  logic         result_valid,
   input  logic [63:0]  result_data,
   input  logic [7:0]   result_flags,
-  input  logic [4:0]   result_ratio
+  input  logic [4:0]   result_ratio,
+  input  logic         correction_busy
 );
 
   logic        rst_both_n;
+  logic        write_kept;
   logic        rst_core_stream_n;
   logic        rst_link_stream_n;
   logic        stream_up;
@@ -203,7 +205,8 @@
     .response_load    (response_load),
     .response_kind    (response_kind),
     .response_data    (response_data),
-    .response_pending (response_pending)
+    .response_pending (response_pending),
+    .write_kept       (write_kept)
   );
 
   assign coef_address = cfg_addr[5:0];
@@ -225,6 +228,8 @@
     .pilot_ref        (pilot_ref),
     .bank_request     (bank_request),
     .bank_active      (bank_active),
+    .correction_busy  (correction_busy),
+    .write_kept       (write_kept),
     .frame_slip       (frame_slip),
     .frame_slip_clear (frame_slip_clear),
     .aligned          (aligned),
diff -ruN a/rtl/phasemeter/datapath.sv b/rtl/phasemeter/datapath.sv
--- a/rtl/phasemeter/datapath.sv
+++ b/rtl/phasemeter/datapath.sv
@@ -45,7 +45,8 @@
   output logic         result_valid,
   output logic [63:0]  result_data,
   output logic [7:0]   result_flags,
-  output logic [4:0]   result_ratio
+  output logic [4:0]   result_ratio,
+  output logic         correction_busy
 );
 
   localparam int CHANNELS   = 12;
@@ -173,7 +174,8 @@
     .pilot_scale   (pilot_scale),
     .corrected     (corrected),
     .corrected_sum (corrected_sum),
-    .done          (correction_done)
+    .done          (correction_done),
+    .busy_out      (correction_busy)
   );
 
   // Mark the readout of a boundary strobe
diff -ruN a/rtl/phasemeter/phasemeter.sv b/rtl/phasemeter/phasemeter.sv
--- a/rtl/phasemeter/phasemeter.sv
+++ b/rtl/phasemeter/phasemeter.sv
@@ -72,6 +72,7 @@
   logic [63:0]  result_data;
   logic [7:0]   result_flags;
   logic [4:0]   result_ratio;
+  logic         correction_busy;
 
   // Reset synchronizers
   reset_sync u_core_reset (
@@ -246,7 +247,8 @@
     .result_valid     (result_valid),
     .result_data      (result_data),
     .result_flags     (result_flags),
-    .result_ratio     (result_ratio)
+    .result_ratio     (result_ratio),
+    .correction_busy  (correction_busy)
   );
 
   // Link and configuration control
@@ -293,7 +295,8 @@
     .result_valid     (result_valid),
     .result_data      (result_data),
     .result_flags     (result_flags),
-    .result_ratio     (result_ratio)
+    .result_ratio     (result_ratio),
+    .correction_busy  (correction_busy)
   );
 
 endmodule
diff -ruN a/rtl/phasemeter/pilot_correction.sv b/rtl/phasemeter/pilot_correction.sv
--- a/rtl/phasemeter/pilot_correction.sv
+++ b/rtl/phasemeter/pilot_correction.sv
@@ -11,7 +11,8 @@
   input  logic [31:0]  pilot_scale,
   output logic [255:0] corrected,
   output logic [63:0]  corrected_sum,
-  output logic         done
+  output logic         done,
+  output logic         busy_out
 );
 
   logic        busy;
@@ -83,6 +84,9 @@
     .gated_clk (datapath_clk)
   );
 
+  // PILOT_REF is read while busy and PILOT_SCALE one cycle later
+  assign busy_out = busy || deviation_valid;
+
   // Chunk of the deviation, top chunk signed
   assign chunk = {deviation_step[1:0] == 2'd3 && deviation[63],
                   deviation[deviation_step[1:0]*16 +: 16]};
diff -ruN a/rtl/quadrant/config_registers.sv b/rtl/quadrant/config_registers.sv
--- a/rtl/quadrant/config_registers.sv
+++ b/rtl/quadrant/config_registers.sv
@@ -42,6 +42,8 @@
   logic [21:0] beat_centre_high;
   logic [31:0] pilot_centre_low;
   logic [21:0] pilot_centre_high;
+  logic [31:0] beat_centre_hold;
+  logic [31:0] pilot_centre_hold;
   logic        request;
   logic        register_space;
   logic        sine_space;
@@ -50,6 +52,8 @@
   logic [31:0] register_value;
   logic        beat_centre_low_clk;
   logic        pilot_centre_low_clk;
+  logic        beat_centre_hold_clk;
+  logic        pilot_centre_hold_clk;
   logic        code_frequency_clk;
   logic        response_clk;
   logic        pending_valid;
@@ -122,17 +126,32 @@
     end
   end
 
-  // Gate the 32-bit registers
-  clock_gate u_beat_centre_low_gate (
+  // Gate the 32-bit registers. A centre's low half is held until its high
+  // half is written, and both halves then change in the same cycle.
+  clock_gate u_beat_centre_hold_gate (
     .clk       (clk),
     .enable    (request_write && (request_address == BEAT_CENTRE_LO)),
     .scan_en   (scan_en),
+    .gated_clk (beat_centre_hold_clk)
+  );
+
+  clock_gate u_pilot_centre_hold_gate (
+    .clk       (clk),
+    .enable    (request_write && (request_address == PILOT_CENTRE_LO)),
+    .scan_en   (scan_en),
+    .gated_clk (pilot_centre_hold_clk)
+  );
+
+  clock_gate u_beat_centre_low_gate (
+    .clk       (clk),
+    .enable    (request_write && (request_address == BEAT_CENTRE_HI)),
+    .scan_en   (scan_en),
     .gated_clk (beat_centre_low_clk)
   );
 
   clock_gate u_pilot_centre_low_gate (
     .clk       (clk),
-    .enable    (request_write && (request_address == PILOT_CENTRE_LO)),
+    .enable    (request_write && (request_address == PILOT_CENTRE_HI)),
     .scan_en   (scan_en),
     .gated_clk (pilot_centre_low_clk)
   );
@@ -144,11 +163,27 @@
     .gated_clk (code_frequency_clk)
   );
 
+  always_ff @(posedge beat_centre_hold_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      beat_centre_hold <= 32'd0;
+    end else begin
+      beat_centre_hold <= request_data;
+    end
+  end
+
+  always_ff @(posedge pilot_centre_hold_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pilot_centre_hold <= 32'd0;
+    end else begin
+      pilot_centre_hold <= request_data;
+    end
+  end
+
   always_ff @(posedge beat_centre_low_clk or negedge rst_n) begin
     if (!rst_n) begin
       beat_centre_low <= 32'd0;
     end else begin
-      beat_centre_low <= request_data;
+      beat_centre_low <= beat_centre_hold;
     end
   end
 
@@ -156,7 +191,7 @@
     if (!rst_n) begin
       pilot_centre_low <= 32'd0;
     end else begin
-      pilot_centre_low <= request_data;
+      pilot_centre_low <= pilot_centre_hold;
     end
   end
 
