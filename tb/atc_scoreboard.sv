// Scoreboard that checks each response against every state the ordering rules allow
package atc_scoreboard_pkg;
  import atc_ref_model_pkg::*;

  localparam longint FILL_DEADLINE = 256;
  localparam longint LOOKUP_TIMEOUT = 4000;
  localparam longint INV_TIMEOUT = 20000;
  localparam int ERROR_LIMIT = 10;
  localparam longint NO_LIMIT = 64'h7fff_ffff_ffff_ffff;

  typedef struct {
    bit [15:0] ctx;
    bit [56:0] va;
    bit has_expect;
    result_t expected;
    int mark;
  } lookup_item_t;

  typedef struct {
    bit [15:0] ctx;
    bit [56:0] va;
    longint at_edge;
    int bank;
    int set2m;
    longint earliest_bank;
    longint earliest_giga;
    longint latest_giga_search;
    bit banks_on;
    bit may_miss;
    bit miss_claimed;
    bit has_expect;
    result_t expected;
  } lookup_record_t;

  typedef struct {
    op_t op;
    longint at_edge;
    bit [7:0] fence_banks;
    bit fence_giga;
    bit [7:0] counted_banks;
    longint bank_index[8];
    longint giga_index;
  } inv_record_t;

  typedef struct {
    longint index;
    longint deadline;
  } due_t;

  // A 1 GB answer with the latest search and the earliest formation, counted in operations, that give it
  typedef struct {
    result_t result;
    longint search;
    longint formed;
  } giga_option_t;

  // Each bank applies its fills and invalidations in acceptance order, so a lookup sees a prefix of its bank's
  // operations: at least those known applied when it was taken, at most those taken before its response. An
  // operation is known applied 256 cycles after it was taken with no invalidation ahead, or at a fencing inv_done.
  // A lookup that finds a 1 GB entry shows that entry as it stands when its response is formed. Responses are formed
  // in the order of their edges, and lookups search the entries in the order of their transfers.
  class atc_scoreboard;
    atc_ref_model model;

    // operations not yet folded into the model, per bank and for the 1 GB entries
    op_t bank_log[8][$];
    longint bank_first[8];
    longint bank_applied[8];
    due_t bank_due[8][$];
    op_t giga_log[$];
    longint giga_first;
    longint giga_applied;
    due_t giga_due[$];
    longint wipe_index[8];

    // 1 GB operations that responses have shown applied, for the responses of later edges
    longint giga_formed;
    longint giga_formed_next;
    longint giga_formed_edge;

    int pending_inv_bank[8];
    int pending_inv_total;
    inv_record_t inv_queue[$];

    lookup_record_t pending[4][256];
    bit pending_valid[4][256];
    int pending_count;
    int miss_expected[bit [56:0]];

    bit banks_off;
    longint may_miss_until;
    bit trace;
    bit [15:0] trace_ctx;

    // counters
    int errors;
    longint lookups;
    longint hits;
    longint misses;
    longint miss_transfers;
    longint fills;
    longint fills_dropped;
    longint invalidations;
    longint inv_done_count;
    longint checked;
    longint ambiguous;
    longint expected_checked;
    int max_hit_latency;
    int max_latency;
    int latency_limit;
    int allowed_count;

    function new();
      model = new();
      errors = 0;
      trace = $value$plusargs("trace_ctx=%h", trace_ctx);
      clear_counters();
      reset();
    endfunction

    function void error(string message);
      errors++;
      $display("%t ERROR %s", $time, message);
      if (errors >= ERROR_LIMIT) begin
        $display("BENCH FAIL: %0d errors", errors);
        $error("scoreboard stopped after %0d errors", errors);
        $finish;
      end
    endfunction

    // Core reset drops everything in flight and every translation
    function void reset();
      model.reset();
      for (int b = 0; b < 8; b++) begin
        bank_log[b].delete();
        bank_due[b].delete();
        bank_first[b] = 0;
        bank_applied[b] = 0;
        wipe_index[b] = 0;
        pending_inv_bank[b] = 0;
      end
      giga_log.delete();
      giga_due.delete();
      giga_first = 0;
      giga_applied = 0;
      giga_formed = 0;
      giga_formed_next = 0;
      giga_formed_edge = -1;
      pending_inv_total = 0;
      inv_queue.delete();
      for (int p = 0; p < 4; p++) begin
        for (int t = 0; t < 256; t++) begin
          pending_valid[p][t] = 0;
        end
      end
      pending_count = 0;
      miss_expected.delete();
      banks_off = 1;
      may_miss_until = -1;
    endfunction

    function void clear_counters();
      lookups = 0;
      hits = 0;
      misses = 0;
      miss_transfers = 0;
      fills = 0;
      fills_dropped = 0;
      invalidations = 0;
      inv_done_count = 0;
      checked = 0;
      ambiguous = 0;
      expected_checked = 0;
      max_hit_latency = 0;
      max_latency = 0;
      latency_limit = 0;
    endfunction

    function longint bank_end(int bank);
      return bank_first[bank] + longint'(bank_log[bank].size());
    endfunction

    function longint giga_end();
      return giga_first + longint'(giga_log.size());
    endfunction

    // Fills past their deadline are applied, with everything before them in their bank
    function void tick(longint at_edge);
      for (int b = 0; b < 8; b++) begin
        while (bank_due[b].size() > 0 && bank_due[b][0].deadline <= at_edge) begin
          if (bank_due[b][0].index + 1 > bank_applied[b]) begin
            bank_applied[b] = bank_due[b][0].index + 1;
          end
          void'(bank_due[b].pop_front());
        end
      end
      while (giga_due.size() > 0 && giga_due[0].deadline <= at_edge) begin
        if (giga_due[0].index + 1 > giga_applied) begin
          giga_applied = giga_due[0].index + 1;
        end
        void'(giga_due.pop_front());
      end
    endfunction

    // Fold operations that no pending lookup can see undone into the model
    function void trim(longint at_edge);
      longint keep_bank[8];
      longint keep_giga;
      for (int b = 0; b < 8; b++) begin
        keep_bank[b] = bank_applied[b];
      end
      keep_giga = giga_applied;
      for (int p = 0; p < 4; p++) begin
        for (int t = 0; t < 256; t++) begin
          if (pending_valid[p][t]) begin
            if (pending[p][t].earliest_bank < keep_bank[pending[p][t].bank]) begin
              keep_bank[pending[p][t].bank] = pending[p][t].earliest_bank;
            end
            if (pending[p][t].earliest_giga < keep_giga) begin
              keep_giga = pending[p][t].earliest_giga;
            end
            if (at_edge - pending[p][t].at_edge > LOOKUP_TIMEOUT) begin
              error($sformatf("port %0d tag %0h: no response %0d cycles after the lookup", p, t, LOOKUP_TIMEOUT));
              pending_valid[p][t] = 0;
              pending_count--;
            end
          end
        end
      end
      for (int b = 0; b < 8; b++) begin
        while (bank_first[b] < keep_bank[b]) begin
          model.apply_bank_op(b, bank_log[b].pop_front());
          bank_first[b]++;
        end
      end
      while (giga_first < keep_giga) begin
        model.apply_giga_op(giga_log.pop_front());
        giga_first++;
      end
      if (inv_queue.size() > 0 && at_edge - inv_queue[0].at_edge > INV_TIMEOUT) begin
        error($sformatf("no inv_done %0d cycles after an invalidation", INV_TIMEOUT));
        inv_queue[0].at_edge = at_edge;
      end
    endfunction

    // Transfers

    function void lookup_transfer(int port, bit [7:0] tag, lookup_item_t item, longint at_edge);
      lookup_record_t record;
      tick(at_edge);
      if (pending_valid[port][tag]) begin
        error($sformatf("port %0d tag %0h reused while pending", port, tag));
      end
      record.ctx = item.ctx;
      record.va = item.va;
      record.at_edge = at_edge;
      record.bank = int'(hash_bank(item.ctx, item.va));
      record.set2m = int'(hash_set2m(item.ctx, item.va));
      record.earliest_bank = bank_applied[record.bank];
      record.earliest_giga = giga_applied;
      record.latest_giga_search = NO_LIMIT;
      record.banks_on = !banks_off;
      record.may_miss = at_edge <= may_miss_until;
      record.miss_claimed = 0;
      record.has_expect = item.has_expect;
      record.expected = item.expected;
      pending[port][tag] = record;
      pending_valid[port][tag] = 1;
      pending_count++;
      lookups++;
      if (port_pending(port) > 16) begin
        error($sformatf("port %0d holds more than 16 lookups", port));
      end
    endfunction

    function void fill_transfer(op_t op, longint at_edge);
      int bank;
      tick(at_edge);
      op.kind = OP_FILL;
      if (trace && op.ctx == trace_ctx) begin
        $display("TRACE edge %0d fill va %015h pa %09h perm %h size %0d", at_edge, op_va(op), op.pa, op.perm, op.size);
      end
      fills++;
      if (op.size == 2'd3) begin
        return;
      end
      if (op.size == 2'd2) begin
        giga_log.push_back(op);
        if (pending_inv_total == 0) begin
          giga_due.push_back('{index: giga_end() - 1, deadline: at_edge + FILL_DEADLINE});
        end
        return;
      end
      if (banks_off) begin
        fills_dropped++;
        return;
      end
      bank = int'(hash_bank(op.ctx, op_va(op)));
      bank_log[bank].push_back(op);
      if (pending_inv_bank[bank] == 0) begin
        bank_due[bank].push_back('{index: bank_end(bank) - 1, deadline: at_edge + FILL_DEADLINE});
      end
    endfunction

    function void inv_transfer(op_t op, longint at_edge);
      inv_record_t record;
      int bank;
      bit local_inv;
      tick(at_edge);
      op.kind = OP_INV;
      if (trace) begin
        $display("TRACE edge %0d invalidation ctx %04h va %015h pages %0d scope %0d", at_edge, op.ctx, op_va(op), op.pages,
                 op.scope);
      end
      invalidations++;
      local_inv = inv_is_local(op);
      bank = int'(hash_bank(op.ctx, op_va(op)));
      record.op = op;
      record.at_edge = at_edge;
      record.fence_banks = '0;
      record.counted_banks = '0;
      for (int b = 0; b < 8; b++) begin
        bank_log[b].push_back(op);
        record.bank_index[b] = bank_end(b) - 1;
        if (op.scope != 2'd0 || (op.pages != 21'd0 && (!local_inv || b == bank))) begin
          record.fence_banks[b] = 1'b1;
        end
        if (!local_inv || b == bank) begin
          record.counted_banks[b] = 1'b1;
          pending_inv_bank[b]++;
        end
      end
      giga_log.push_back(op);
      record.giga_index = giga_end() - 1;
      record.fence_giga = op.scope != 2'd0 || op.pages != 21'd0;
      pending_inv_total++;
      inv_queue.push_back(record);
    endfunction

    function void inv_done(longint at_edge);
      inv_record_t record;
      if (inv_queue.size() == 0) begin
        error("inv_done with no invalidation held");
        return;
      end
      record = inv_queue.pop_front();
      inv_done_count++;
      for (int b = 0; b < 8; b++) begin
        if (record.fence_banks[b] && record.bank_index[b] + 1 > bank_applied[b]) begin
          bank_applied[b] = record.bank_index[b] + 1;
        end
        if (record.counted_banks[b]) begin
          pending_inv_bank[b]--;
        end
      end
      if (record.fence_giga && record.giga_index + 1 > giga_applied) begin
        giga_applied = record.giga_index + 1;
      end

      // Lookups taken before the invalidation have answered. Those still in flight may not return what it removed.
      for (int p = 0; p < 4; p++) begin
        for (int t = 0; t < 256; t++) begin
          if (pending_valid[p][t]) begin
            if (pending[p][t].at_edge < record.at_edge) begin
              error({$sformatf("inv_done at edge %0d before the response of port %0d tag %0h", at_edge, p, t),
                     $sformatf(" (lookup at edge %0d, invalidation at edge %0d)", pending[p][t].at_edge,
                               record.at_edge)});
            end
            if (removes_page(record.op, pending[p][t].ctx, pending[p][t].va) &&
                pending[p][t].earliest_bank < record.bank_index[pending[p][t].bank] + 1) begin
              pending[p][t].earliest_bank = record.bank_index[pending[p][t].bank] + 1;
            end
          end
        end
      end
      pending_inv_total--;
    endfunction

    // Whether an invalidation removes the translation of a lookup's 64 KB page
    static function bit removes_page(op_t op, bit [15:0] ctx, bit [56:0] va);
      if (op.scope >= 2'd2) begin
        return 1;
      end
      if (op.ctx != ctx) begin
        return 0;
      end
      return op.scope == 2'd1 || page_in_range(va[56:16], op.va, op.pages);
    endfunction

    // Power

    // The banks may lose their entries from here on, and bank fills are dropped
    function void power_event();
      op_t op;
      op = '{kind: OP_WIPE, default: 0};
      for (int b = 0; b < 8; b++) begin
        bank_log[b].push_back(op);
        wipe_index[b] = bank_end(b) - 1;
      end
      banks_off = 1;
    endfunction

    // Lookups from here on are answered by the top alone
    function void banks_bypassed();
      for (int b = 0; b < 8; b++) begin
        if (wipe_index[b] + 1 > bank_applied[b]) begin
          bank_applied[b] = wipe_index[b] + 1;
        end
      end
    endfunction

    function void rail_loss(longint at_edge, longint window);
      power_event();
      for (int p = 0; p < 4; p++) begin
        for (int t = 0; t < 256; t++) begin
          pending[p][t].may_miss = 1;
        end
      end
      may_miss_until = at_edge + window;
    endfunction

    // STATUS shows ON: the banks were cleared and take fills again
    function void banks_on_seen();
      for (int b = 0; b < 8; b++) begin
        bank_applied[b] = bank_end(b);
        bank_due[b].delete();
      end
      banks_off = 0;
    endfunction

    // Responses

    function void add_result(ref result_t list[$], input result_t result);
      foreach (list[i]) begin
        if (list[i] == result) begin
          return;
        end
      end
      list.push_back(result);
    endfunction

    function void bank_candidates(lookup_record_t record, ref result_t list[$]);
      group_t group;
      group_t walked;
      longint count;
      group = model.groups[record.bank][record.set2m];
      count = bank_first[record.bank];
      if (record.earliest_bank < count) begin
        error("scoreboard folded an operation that a pending lookup may not see");
      end
      if (count >= record.earliest_bank) begin
        add_result(list, lookup_group(group, record.ctx, record.va));
      end
      for (int i = 0; i < bank_log[record.bank].size(); i++) begin
        // A walk clears the region sets before the 2 MB sets, so while it runs a lookup can find its region
        // gone and a 2 MB entry of the same page still there.
        if (bank_log[record.bank][i].kind == OP_INV && count >= record.earliest_bank) begin
          walked = group;
          apply_to_group(walked, bank_log[record.bank][i], record.set2m);
          walked.page = group.page;
          add_result(list, lookup_group(walked, record.ctx, record.va));
        end
        apply_to_group(group, bank_log[record.bank][i], record.set2m);
        count++;
        if (count >= record.earliest_bank) begin
          add_result(list, lookup_group(group, record.ctx, record.va));
        end
      end
    endfunction

    // Position j holds the 1 GB entries after the operations up to giga_first + j
    function void giga_positions(ref giga_array_t states[$]);
      giga_array_t giga;
      giga = model.giga;
      states.delete();
      states.push_back(giga);
      foreach (giga_log[i]) begin
        apply_to_giga(giga, giga_log[i]);
        states.push_back(giga);
      end
    endfunction

    static function int giga_entry_of(giga_array_t a, bit [15:0] ctx, bit [56:0] va);
      for (int i = 0; i < 16; i++) begin
        if (a.entry[i].valid && a.entry[i].ctx == ctx && a.entry[i].vtag == va[56:30]) begin
          return i;
        end
      end
      return -1;
    endfunction

    static function result_t giga_entry_result(giga_t entry, bit [15:0] ctx, bit [56:0] va);
      result_t result;
      result = '0;
      if (entry.valid && entry.ctx == ctx && entry.vtag == va[56:30]) begin
        result.hit = 1'b1;
        result.page_class = 2'(CLASS_1G);
        result.pa = {entry.pa, va[29:0]};
        result.perm = entry.perm;
      end
      return result;
    endfunction

    // An operation that changes one entry at most is seen whole. One that clears several entries is applied one
    // entry at a time, so a response can show some of its clears and not yet others.
    static function bit changes_one_entry(giga_array_t earlier, giga_array_t later);
      int count;
      count = 0;
      for (int i = 0; i < 16; i++) begin
        count += int'(earlier.entry[i] != later.entry[i]);
      end
      return count <= 1;
    endfunction

    static function void add_giga_option(ref giga_option_t list[$], input result_t result, input longint search,
                                         input longint formed);
      foreach (list[i]) begin
        if (list[i].result == result) begin
          if (search > list[i].search) begin
            list[i].search = search;
          end
          if (formed < list[i].formed) begin
            list[i].formed = formed;
          end
          return;
        end
      end
      list.push_back('{result: result, search: search, formed: formed});
    endfunction

    // The lookup searches at a position from earliest_giga to latest_giga_search and its response is formed at a
    // later one, from formed_floor on. It shows the entry that its search found as that entry stands when formed.
    function void giga_candidates(lookup_record_t record, giga_array_t states[$], longint formed_floor,
                                  ref giga_option_t list[$]);
      longint first_search;
      longint last_search;
      longint first_formed;
      longint from;
      int entry;
      first_search = record.earliest_giga - giga_first;
      last_search = record.latest_giga_search - giga_first;
      if (last_search > longint'(states.size()) - 1) begin
        last_search = longint'(states.size()) - 1;
      end
      first_formed = formed_floor - giga_first;
      for (longint search = first_search; search <= last_search; search++) begin
        from = search > first_formed ? search : first_formed;
        entry = giga_entry_of(states[search], record.ctx, record.va);
        if (entry < 0) begin
          add_giga_option(list, '0, search, from);
        end else begin
          for (longint formed = from; formed < longint'(states.size()); formed++) begin
            add_giga_option(list, giga_entry_result(states[formed].entry[entry], record.ctx, record.va), search, formed);
          end
        end
      end
    endfunction

    static function string result_text(result_t result);
      string page;
      if (!result.hit) begin
        return "miss";
      end
      case (result.page_class)
        2'(CLASS_64K): page = " 64K";
        2'(CLASS_2M): page = " 2M";
        2'(CLASS_1G): page = " 1G";
        default: page = "";
      endcase
      return $sformatf("hit%s pa %013h perm %h", page, result.pa, result.perm);
    endfunction

    static function bit same_result(result_t a, result_t b);
      return a.hit == b.hit && a.pa == b.pa && a.perm == b.perm;
    endfunction

    // What a response shows of the 1 GB entries holds for the responses of later edges, and for the searches of
    // lookups taken before it while the banks were on
    function void learn_giga(lookup_record_t record, giga_array_t states[$], longint search, longint formed,
                             longint at_edge);
      longint last;
      longint bound;
      last = longint'(states.size()) - 1;
      if (formed > 0 && formed <= last) begin
        bound = giga_first + (changes_one_entry(states[formed - 1], states[formed]) ? formed : formed - 1);
        if (bound > giga_formed_next) begin
          giga_formed_next = bound;
          giga_formed_edge = at_edge;
        end
      end
      if (record.banks_on && search >= 0 && search < last) begin
        bound = giga_first + (changes_one_entry(states[search], states[search + 1]) ? search : search + 1);
        for (int p = 0; p < 4; p++) begin
          for (int t = 0; t < 256; t++) begin
            if (pending_valid[p][t] && pending[p][t].banks_on && pending[p][t].at_edge < record.at_edge &&
                pending[p][t].latest_giga_search > bound) begin
              pending[p][t].latest_giga_search = bound;
            end
          end
        end
      end
    endfunction

    // rail_ok low: no bank can have produced this response
    function void response(int port, bit [7:0] tag, bit hit, bit [51:0] pa, bit [3:0] perm, longint at_edge,
                           bit rail_ok);
      lookup_record_t record;
      result_t seen;
      result_t bank_list[$];
      giga_array_t states[$];
      giga_option_t giga_list[$];
      result_t outcomes[$];
      result_t outcome;
      longint latest_search;
      longint earliest_formed;
      bit matched;
      bit known;
      int latency;
      string allowed;
      bit [56:0] key;
      if (!pending_valid[port][tag]) begin
        error($sformatf("port %0d: response with tag %0h and no lookup", port, tag));
        return;
      end
      record = pending[port][tag];
      if (trace && record.ctx == trace_ctx) begin
        $display("TRACE edge %0d response hit %b pa %013h perm %h to va %015h of edge %0d", at_edge, hit, pa, perm, record.va,
                 record.at_edge);
      end
      pending_valid[port][tag] = 0;
      pending_count--;
      checked++;
      latency = int'(at_edge - record.at_edge);
      if (latency > max_latency) begin
        max_latency = latency;
      end
      if (latency_limit > 0 && latency > latency_limit) begin
        error($sformatf("port %0d tag %0h: response after %0d cycles, over %0d", port, tag, latency, latency_limit));
      end
      if (hit) begin
        hits++;
        if (latency > max_hit_latency) begin
          max_hit_latency = latency;
        end
      end else begin
        misses++;
        if (pa != 0 || perm != 0) begin
          error($sformatf("port %0d tag %0h: miss with pa %013h perm %h", port, tag, pa, perm));
        end
      end
      seen = '{hit: hit, page_class: 2'd0, pa: hit ? pa : 52'd0, perm: hit ? perm : 4'd0};

      // every allowed state
      if (rail_ok) begin
        bank_candidates(record, bank_list);
      end else begin
        bank_list.push_back('0);
      end
      if (at_edge > giga_formed_edge && giga_formed_next > giga_formed) begin
        giga_formed = giga_formed_next;
      end
      giga_positions(states);
      giga_candidates(record, states, giga_applied > giga_formed ? giga_applied : giga_formed, giga_list);
      matched = record.may_miss && !hit;
      latest_search = -1;
      earliest_formed = NO_LIMIT;
      foreach (bank_list[i]) begin
        foreach (giga_list[j]) begin
          outcome = combine(bank_list[i], giga_list[j].result);
          if (same_result(outcome, seen)) begin
            matched = 1;
            if (giga_list[j].search > latest_search) begin
              latest_search = giga_list[j].search;
            end
            if (giga_list[j].formed < earliest_formed) begin
              earliest_formed = giga_list[j].formed;
            end
          end
          known = 0;
          foreach (outcomes[k]) begin
            known = known || same_result(outcomes[k], outcome);
          end
          if (!known) begin
            outcomes.push_back(outcome);
          end
        end
      end
      allowed_count = outcomes.size();
      allowed = outcomes.size() == 0 ? " none" : "";
      foreach (outcomes[k]) begin
        allowed = {allowed, " [", result_text(outcomes[k]), "]"};
      end
      if (outcomes.size() > 1 || record.may_miss) begin
        ambiguous++;
      end
      if (!matched) begin
        error($sformatf("port %0d tag %0h ctx %04h va %015h (lookup edge %0d, response edge %0d): %s, allowed%s",
                        port, tag, record.ctx, record.va, record.at_edge, at_edge, result_text(seen), allowed));
      end else if (!(record.may_miss && !hit)) begin
        learn_giga(record, states, latest_search, earliest_formed, at_edge);
      end
      if (record.has_expect) begin
        expected_checked++;
        if (!same_result(record.expected, seen)) begin
          error($sformatf("port %0d ctx %04h va %015h: %s, case expects %s", port, record.ctx, record.va,
                          result_text(seen), result_text(record.expected)));
        end
      end

      // miss port accounting
      key = {record.ctx, record.va[56:16]};
      if (record.miss_claimed) begin
        if (hit) begin
          error($sformatf("miss port carried ctx %04h va %015h, which hit", record.ctx, record.va));
        end
      end else if (!hit) begin
        if (miss_expected.exists(key)) begin
          miss_expected[key]++;
        end else begin
          miss_expected[key] = 1;
        end
      end
    endfunction

    function void miss_transfer(bit [15:0] ctx, bit [40:0] va, longint at_edge);
      bit [56:0] key;
      key = {ctx, va};
      miss_transfers++;
      if (miss_expected.exists(key)) begin
        miss_expected[key]--;
        if (miss_expected[key] == 0) begin
          miss_expected.delete(key);
        end
        return;
      end
      for (int p = 0; p < 4; p++) begin
        for (int t = 0; t < 256; t++) begin
          if (pending_valid[p][t] && !pending[p][t].miss_claimed && pending[p][t].ctx == ctx &&
              pending[p][t].va[56:16] == va) begin
            pending[p][t].miss_claimed = 1;
            return;
          end
        end
      end
      error($sformatf("miss port: ctx %04h va %011h matches no missed lookup", ctx, va));
    endfunction

    // State

    function int misses_unsent();
      int count;
      count = 0;
      foreach (miss_expected[key]) begin
        count += miss_expected[key];
      end
      return count;
    endfunction

    function bit quiet();
      return pending_count == 0 && inv_queue.size() == 0 && miss_expected.num() == 0;
    endfunction

    function int port_pending(int port);
      int count;
      count = 0;
      for (int t = 0; t < 256; t++) begin
        count += int'(pending_valid[port][t]);
      end
      return count;
    endfunction

    // Replacement pointer of the 1 GB entries once every operation taken so far is applied
    function int giga_pointer();
      giga_array_t giga;
      giga = model.giga;
      foreach (giga_log[i]) begin
        apply_to_giga(giga, giga_log[i]);
      end
      return int'(giga.pointer);
    endfunction

    function int invs_held();
      return inv_queue.size();
    endfunction

    function bit lookup_pending(int port, bit [7:0] tag);
      return pending_valid[port][tag];
    endfunction

    function void final_check();
      if (pending_count != 0) begin
        error($sformatf("%0d lookups never answered", pending_count));
      end
      if (inv_queue.size() != 0) begin
        error($sformatf("%0d invalidations never acknowledged", inv_queue.size()));
      end
      foreach (miss_expected[key]) begin
        error($sformatf("miss of ctx %04h va %011h never sent (%0d)", key[56:41], key[40:0], miss_expected[key]));
      end
    endfunction

    function void summary();
      $write("SUMMARY lookups %0d hits %0d misses %0d miss_transfers %0d", lookups, hits, misses, miss_transfers);
      $write(" fills %0d dropped_fills %0d invalidations %0d inv_done %0d", fills, fills_dropped, invalidations,
             inv_done_count);
      $display(" responses_checked %0d with_two_outcomes %0d case_checks %0d", checked, ambiguous, expected_checked);
    endfunction
  endclass

endpackage
