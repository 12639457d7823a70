module cpe_macro_probe
  import cpe_ref_pkg::*;
(
  input logic        ce_in,
  input logic        we_in,
  input logic [7:0]  addr_in,
  input logic [63:0] wd_in
);

  macro_view view;

  function void copy();
    view.enable = ce_in;
    view.write = we_in;
    view.address = addr_in;
    view.write_data = wd_in;
  endfunction

  initial begin
    view = new();
    copy();
    macro_views.push_back(view);
  end

  always @(ce_in, we_in, addr_in, wd_in)
    if (view != null)
      copy();

endmodule

// the tag macros
bind fakeram_256x64 cpe_macro_probe u_macro_probe (
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .wd_in   (wd_in)
);
