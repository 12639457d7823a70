module cpe_lookup_probe
  import cpe_ref_pkg::*;
(
  input logic        dec_valid,
  input logic        dec_send,
  input logic [7:0]  dec_qid,
  input logic        replay_valid,
  input logic [7:0]  replay_qid,
  input logic [15:0] replay_cid,
  input logic        cnt_dup_drop,
  input logic        cnt_cid_conflict
);

  lookup_view view;

  function void copy();
    view.dec_valid = dec_valid;
    view.dec_send = dec_send;
    view.dec_qid = dec_qid;
    view.replay_valid = replay_valid;
    view.replay_qid = replay_qid;
    view.replay_cid = replay_cid;
    view.cnt_dup_drop = cnt_dup_drop;
    view.cnt_cid_conflict = cnt_cid_conflict;
  endfunction

  initial begin
    view = new();
    copy();
    lookup_views.push_back(view);
  end

  always @(dec_valid, dec_send, dec_qid, replay_valid, replay_qid, replay_cid, cnt_dup_drop, cnt_cid_conflict)
    if (view != null)
      copy();

endmodule

bind cpe_lookup cpe_lookup_probe u_lookup_probe (
  .dec_valid        (dec_valid),
  .dec_send         (dec_send),
  .dec_qid          (dec_qid),
  .replay_valid     (replay_valid),
  .replay_qid       (replay_qid),
  .replay_cid       (replay_cid),
  .cnt_dup_drop     (cnt_dup_drop),
  .cnt_cid_conflict (cnt_cid_conflict)
);
