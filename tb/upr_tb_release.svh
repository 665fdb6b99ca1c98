// Request release beside a discard

  // Divider of the attempts and the window of miss offsets that must be covered
  localparam int RELEASE_DIVIDER = 8;
  localparam int RELEASE_WINDOW = 3;
  localparam int RELEASE_ATTEMPTS = 8;

  // Handle releases seen on pb<k>_rq_rel, by request
  longint release_cycle [int];
  int release_count [int];

  // Cycles from ingress to the handle release, per port, measured with a write waiting ahead
  int miss_release_latency [PORTS];
  int fence_release_latency [PORTS];

  // Cycle of a discard release that anchors the tick frame
  real release_anchor = -1.0;

  // Step and note each request handle released
  task automatic release_step(int count = 1);
    repeat (count) begin
      step();
      for (int p = 0; p < PORTS; p++) begin
        int key;
        key = p * 65536 + int'(rq_rel_handle[p]);
        if (rq_rel_valid[p] === 1'b1 && rq_handle_owner.exists(key)) begin
          int serial;
          serial = rq_handle_owner[key];

          // Record the sampled cycle, because the count advances before step() returns
          release_cycle[serial] = cycle - 1;
          release_count[serial] = release_count.exists(serial) ? release_count[serial] + 1 : 1;
        end
      end
    end
  endtask

  function automatic longint seen_at(int serial);
    return release_cycle.exists(serial) ? release_cycle[serial] : -1;
  endfunction

  // Check that a request's handle left exactly once and that it ended as expected
  function automatic void check_released(int serial, int port, string what, logic [2:0] status, int state);
    int count;
    count = release_count.exists(serial) ? release_count[serial] : 0;
    if (count == 0) begin
      fail($sformatf("handle %h of %s %0d of port %0d was never released on pb%0d_rq_rel",
                     requests[serial].hdr[63:48], what, serial, port, port));
    end else if (count > 1) begin
      fail($sformatf("handle %h of %s %0d of port %0d was released %0d times on pb%0d_rq_rel",
                     requests[serial].hdr[63:48], what, serial, port, count, port));
    end
    if (requests[serial].state != state || requests[serial].status != status) begin
      fail($sformatf("%s %0d of port %0d ended in state %0d with status %b, expected state %0d and status %b",
                     what, serial, port, requests[serial].state, requests[serial].status, state, status));
    end
  endfunction

  // One attempt. Every port sends a write with a handle to port 5, which gives no request credit, and each of
  // ports 0 to 4 follows with a decode miss and a fence, both with handles, so that the miss release is due
  // offsets[k] cycles after the discard release. Without a frame the misses come early, to measure latencies.
  task automatic release_attempt(int offsets [5], output int relative [5], output bit aligned [5]);
    int writes [PORTS];
    int misses [5];
    int fences [5];
    longint send;
    longint discard;
    longint predicted;
    longint lag;
    longint entry [5];
    longint last_entry;
    real period;
    bit calibrate;
    period = real'(RELEASE_DIVIDER) * 10.0 / period_ns;
    calibrate = release_anchor < 0.0;

    // Send the writes 20 cycles before a tick reaches the slices, so that the third tick after them times them out
    send = cycle + 1;
    predicted = -1;
    if (!calibrate) begin
      int k;
      k = 0;
      while (release_anchor - 3.0 + real'(k) * period - 20.0 < real'(cycle + 2)) k++;
      send = longint'(release_anchor - 3.0 + real'(k) * period) - 20;
      predicted = longint'(release_anchor + real'(k + 2) * period);
    end
    while (cycle < send) release_step();
    for (int p = 0; p < PORTS; p++) writes[p] = new_request(p, KIND_WRITE, target_address(5));
    while (requests[writes[PORTS - 1]].t_in < 0 && cycle < send + 50) release_step();
    lag = requests[writes[0]].t_in - send;

    // Queue each miss so that it enters when its release is due at its offset, and its fence right behind it
    last_entry = 0;
    for (int p = 0; p < 5; p++) begin
      entry[p] = calibrate ? requests[writes[0]].t_in + 40 + 4 * p : predicted - miss_release_latency[p] + offsets[p];
      if (entry[p] > last_entry) last_entry = entry[p];
    end
    misses = '{default: 0};
    while (cycle <= last_entry - lag) begin
      for (int p = 0; p < 5; p++) begin
        if (misses[p] == 0 && entry[p] - lag <= cycle) begin
          misses[p] = new_request(p, KIND_WRITE, unmapped_address());
          fences[p] = new_request(p, KIND_FENCE, 64'h0);

          // Set the handle bit while the fence is still queued, because new_request gives fences none
          requests[fences[p]].hdr[46] = 1'b1;
        end
      end
      release_step();
    end

    // Wait for every completion, and a little longer for any late release
    for (int waited = 0; waited < 4 * period; waited++) begin
      bit open;
      open = is_open(requests[writes[PORTS - 1]].state);
      for (int p = 0; p < 5; p++) begin
        if (is_open(requests[writes[p]].state) || is_open(requests[misses[p]].state) ||
            is_open(requests[fences[p]].state)) open = 1'b1;
      end
      if (!open) break;
      release_step();
    end
    release_step(20);

    // Check the three handles of each port and the reference write of port 5
    check_released(writes[PORTS - 1], PORTS - 1, "reference write", 3'b101, REQ_DISCARDED);
    for (int p = 0; p < 5; p++) begin
      check_released(writes[p], p, "write", 3'b101, REQ_DISCARDED);
      check_released(misses[p], p, "decode miss", 3'b001, REQ_DONE);
      check_released(fences[p], p, "fence", 3'b000, REQ_DONE);
      if (requests[writes[p]].t_fwd >= 0) begin
        fail($sformatf("write %0d of port %0d was forwarded to port 5, which gave no credit", writes[p], p));
      end
    end
    if (!release_cycle.exists(writes[PORTS - 1])) return;
    discard = release_cycle[writes[PORTS - 1]];

    // Take the latencies from the early misses, which are released alone
    if (calibrate) begin
      for (int p = 0; p < 5; p++) begin
        miss_release_latency[p] = int'(seen_at(misses[p]) - requests[misses[p]].t_in);
        fence_release_latency[p] = int'(seen_at(fences[p]) - requests[fences[p]].t_in);
      end
      note($sformatf("decode miss handle released %0d cycles after ingress, fence handle %0d, discard at cycle %0d",
                     miss_release_latency[0], fence_release_latency[0], discard));
    end else begin
      note($sformatf("discard released at cycle %0d, predicted %0d", discard, predicted));
    end
    release_anchor = real'(discard);

    // Find the exact alignment at the pins: miss and discard due together, the fence one cycle later and sent last
    for (int p = 0; p < 5; p++) begin
      longint miss_due;
      longint fence_due;
      longint write_seen;
      longint miss_seen;
      longint fence_seen;
      miss_due = requests[misses[p]].t_in + miss_release_latency[p];
      fence_due = requests[fences[p]].t_in + fence_release_latency[p];
      relative[p] = int'(miss_due - discard);
      write_seen = seen_at(writes[p]);
      miss_seen = seen_at(misses[p]);
      fence_seen = seen_at(fences[p]);
      aligned[p] = relative[p] == 0 && fence_due == discard + 1 && fence_seen == discard + 2 &&
                   ((write_seen == discard && miss_seen == discard + 1) || (miss_seen == discard && write_seen == discard + 1));
      debug($sformatf("port %0d: miss due %0d, releases write %0d miss %0d fence %0d", p, relative[p],
                      write_seen - discard, miss_seen - discard, fence_seen - discard));
    end
  endtask

  // Decode miss and discard released in one cycle, then a fence, swept across the discard cycle
  task automatic release_beside_discard();
    int offsets [5];
    int relative [5];
    bit aligned [5];
    bit covered [2 * RELEASE_WINDOW + 1];
    int reached;
    int seen;
    int attempts;
    note("phase: decode miss and fence handles released around a discard");
    wait_requests_done(2000, "before the release sweep");
    set_divider(RELEASE_DIVIDER);
    starve_egress(5, 0, 0);
    release_anchor = -1.0;
    offsets = '{0, 0, 0, 0, 0};
    release_attempt(offsets, relative, aligned);

    // Aim the five ports at offsets not yet covered until every offset of the window has been seen
    reached = 0;
    seen = 0;
    attempts = 0;
    covered = '{default: 1'b0};
    while (attempts < RELEASE_ATTEMPTS) begin
      int next;
      bit done;
      done = 1'b1;
      foreach (covered[i]) if (!covered[i]) done = 1'b0;
      if (done) break;
      next = 0;
      foreach (covered[i]) begin
        if (!covered[i] && next < 5) begin
          offsets[next] = i - RELEASE_WINDOW;
          next++;
        end
      end
      for (int p = next; p < 5; p++) offsets[p] = 0;
      release_attempt(offsets, relative, aligned);
      attempts++;
      for (int p = 0; p < 5; p++) begin
        if (relative[p] >= -RELEASE_WINDOW && relative[p] <= RELEASE_WINDOW) covered[relative[p] + RELEASE_WINDOW] = 1'b1;
        if (relative[p] == 0) reached++;
        if (aligned[p]) seen++;
      end
    end
    foreach (covered[i]) begin
      if (!covered[i]) fail($sformatf("no decode miss release was due %0d cycles from a discard in %0d attempts",
                                      i - RELEASE_WINDOW, attempts));
    end
    note($sformatf("exact alignment seen at pb<k>_rq_rel %0d times and due %0d times, in %0d attempts on ports 0 to 4",
                   seen, reached, attempts));
    egress_hold[5][0] = 1'b0;
  endtask
