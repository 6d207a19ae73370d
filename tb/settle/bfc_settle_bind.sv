// The monitor sits in every bfc_slice, so the bench itself stays unchanged.
bind bfc_slice bfc_settle_monitor u_settle_monitor (
  .clk_core        (clk_core),
  .clk_fabric      (clk_fabric),
  .rst_core_n      (rst_core_n),
  .core_reset_n    (core_reset_n),
  .fabric_reset_n  (fabric_reset_n),
  .command_request (command_request),
  .command_ack     (command_ack),
  .ack_seen        (u_regs.ack_seen),
  .acked           (u_regs.acked),
  .command_write   (command_write),
  .command_mem     (command_mem)
);
