--- rtl/aiu_chan_train.sv
+++ aiu_chan_train.sv (top freeze)
@@ -1,9 +1,7 @@
 // Link trainer of the request side. After reset, and after every channel down
 // once the rx side has answered what was outstanding, we send training groups
 // until our receiver is aligned, the peer reports lock and we have sent a whole
-// locked group, then switch to normal flits at the next group boundary. The peer
-// reports lock by a marker with locked = 1 on all lanes, or by its normal flit 0,
-// which it sends only once it has ended training itself. The link
+// locked group, then switch to normal flits at the next group boundary. The link
 // counts as up once the receiver has also seen the peer's first normal flit.
 // Until then we train again when the receiver loses its alignment, since the
 // peer sends no more markers once it has ended training, or when it takes a
@@ -67,7 +65,7 @@
   assign enter_train = !started | (state == DOWN && down_wait == '0 && !flush_busy) | train_again;
   assign end_train = state == TRAIN && group_end
       && groups_sent >= GROUP_BITS'(TRAIN_MIN_GROUPS - 1)
-      && rx_aligned && (rx_peer_locked | rx_normal) && (locked_sent | group_locked);
+      && rx_aligned && rx_peer_locked && (locked_sent | group_locked);
 
   always_comb begin
     state_next = state;
