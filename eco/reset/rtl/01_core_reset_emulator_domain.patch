Release 2.2: a core reset also resets the emulator domain asynchronously, released through
the emulator domain's own reset synchronizer (design review, B7)

diff -ru a/rtl/clock_reset.sv b/rtl/clock_reset.sv
--- a/rtl/clock_reset.sv
+++ b/rtl/clock_reset.sv
@@ -79,9 +79,13 @@
   // Combine the chip reset with the domain reset bits
   // The register bits are ignored in test mode, where they are scan cells and would
   // otherwise reset the chains while they shift.
+  // A core reset also resets the emulator domain at once, because emu_clk may be stopped
+  // while it is set, and the emulator side of the port would otherwise learn of it only
+  // through synchronizers in emu_clk and reopen the pins with a stale byte when the clock
+  // resumes. The domain still releases through its own reset synchronizer.
   assign core_reset_source_n = rst_n && !(core_reset_bit && !test_mode);
   assign rx_reset_source_n = rst_n && !(rx_link_reset_bit && !test_mode);
-  assign emu_reset_source_n = rst_n && !(emu_port_reset_bit && !test_mode);
+  assign emu_reset_source_n = rst_n && !((emu_port_reset_bit || core_reset_bit) && !test_mode);
 
   // Synchronize each reset release into its domain
   reset_sync u_chip_reset_sync (
