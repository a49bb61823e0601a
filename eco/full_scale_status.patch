diff -ruN -x build pristine/rtl/edt_energy_lane.sv work/rtl/edt_energy_lane.sv
--- pristine/rtl/edt_energy_lane.sv	2026-12-24 15:22:29.154790146 +0000
+++ work/rtl/edt_energy_lane.sv	2026-12-24 15:42:17.214239848 +0000
@@ -295,15 +295,20 @@
   // STAGE 14: DEFICIT COMPARE
   // The record goes straight into the output stage, so this stage has no register of its own.
   logic        deficit;
+  logic        full_scale;
   logic [1:0]  status;
 
   assign deficit = ({1'b0, expected} > ({1'b0, energy_total} + {1'b0, threshold}));
+  assign full_scale = (energy_total == 16'hFFFF);
 
+  // A full-scale energy never sets the deficit flag, because the scaled expectation is at most 65535.
   always_comb begin
     if (energy_expired) begin
       status = 2'd1;
     end else if (energy_misaligned) begin
       status = 2'd2;
+    end else if (full_scale) begin
+      status = 2'd3;
     end else begin
       status = 2'd0;
     end
