package ftu_scoreboard_pkg;

  import ftu_ref_pkg::*;

  localparam int FEATURES = 64;
  localparam int NO_GENERATION = 32'h7fff_ffff;
  localparam longint NO_CYCLE = 64'h3fff_ffff_ffff_ffff;

  localparam int TABLE_CONFIG = 0;
  localparam int TABLE_SEPARATOR = 1;
  localparam int TABLE_BOUNDARY = 2;

  typedef struct {
    int feature;
    int length;
    bit last;
    int first;
    int accepted;
    int low;
    int high;
    bit descriptor_accepted;
    longint descriptor_cycle;
    longint descriptor_offer;
    bit ambiguous;
    bit inconsistent;
  } list_t;

  typedef struct {
    int list;
    int position;
    logic [63:0] data;
    int issue_offset;
    int generation;
    bit alternate;
    logic [31:0] index;
    logic [31:0] alternate_index;
    bit keep;
    bit alternate_keep;
    longint accept_cycle;
  } element_t;

  typedef struct {
    logic [63:0] value;
    int slot;
    int count;
    longint cycle;
  } token_t;

  class ftu_scoreboard;

    // table model
    row_t config_row[FEATURES];
    row_t separator_row[FEATURES];
    row_t boundary_row[FEATURES][8];
    bit config_known[FEATURES];
    bit separator_known[FEATURES];
    bit boundary_known[FEATURES][8];
    int generation[FEATURES];
    row_t config_history[FEATURES][$];

    bit commit_pending;
    int commit_table;
    int commit_feature;
    int commit_group;
    row_t commit_row;
    longint settle_from;
    int settle_low;
    int settle_high;
    int commits_applied;
    int table_commits[3];

    // streams
    list_t lists[$];
    element_t elements[$];
    token_t tokens[$];
    int ambiguous_lists[FEATURES][$];
    int last_beat_start;
    int accept_list;
    int descriptor_list;
    int data_list;
    int data_position;
    int length_list;
    longint length_offset;
    int beats;
    int partial_beats;
    longint last_beat_cycle;
    int last_beat_starts;

    // latency, and its worst case over a stretch that the bench marks
    longint exclusion_start[$];
    longint exclusion_end[$];
    int latency_limit;
    int fill_latency;
    longint latency_max;
    longint latency_max_all;
    longint latency_checked;
    longint latency_checked_all;
    longint telling_checked;
    int worst_list;
    int worst_position;
    longint worst_start;
    longint worst_presented;
    longint element_latency_max;
    longint element_latency_checked;
    longint probe_max;
    longint probe_checked;
    longint case_max;

    // errors
    int errors;
    int error_limit;
    longint now;

    function new();
      errors = 0;
      error_limit = 20;
      now = 0;
      beats = 0;
      partial_beats = 0;
      commit_table = 0;
      commit_feature = 0;
      commit_group = 0;
      commit_row = '0;
      latency_limit = 0;
      fill_latency = 0;
      latency_max = 0;
      latency_max_all = 0;
      latency_checked = 0;
      latency_checked_all = 0;
      telling_checked = 0;
      worst_list = -1;
      worst_position = 0;
      worst_start = 0;
      worst_presented = 0;
      last_beat_cycle = -1;
      last_beat_starts = 0;
      element_latency_max = 0;
      element_latency_checked = 0;
      probe_max = 0;
      probe_checked = 0;
      case_max = 0;
      settle_from = NO_CYCLE;
      commits_applied = 0;
      table_commits = '{0, 0, 0};
      commit_pending = 0;
      for (int f = 0; f < FEATURES; f++) begin
        config_known[f] = 0;
        separator_known[f] = 0;
        for (int g = 0; g < 8; g++) begin
          boundary_known[f][g] = 0;
          boundary_row[f][g] = '0;
        end
        generation[f] = 0;
        config_row[f] = '0;
        separator_row[f] = '0;
        config_history[f].push_back('0);
      end
      flush();
    endfunction

    function void error(string message);
      errors++;
      if (errors <= error_limit)
        $display("ERROR cycle %0d: %s", now, message);
    endfunction

    // tables

    function bit feature_known(int feature);
      if (!config_known[feature])
        return 0;
      if (config_op(config_row[feature])[1])
        return 1;
      if (!separator_known[feature])
        return 0;
      for (int g = 0; g < 8; g++)
        if (!boundary_known[feature][g])
          return 0;
      return 1;
    endfunction

    function bit feature_busy(int feature);
      return commit_pending && commit_feature == feature;
    endfunction

    // The commit splits the lists of its feature at a list boundary. A list whose first element came with
    // the committing write, or later, may use either row, as long as the rows stay in order and equal within
    // a list. A list whose first element came earlier must use the old row.
    function void commit_start(int table_id, int feature, int group, row_t row);
      int first_open;
      if (commit_pending && settle_from != NO_CYCLE)
        commit_settle();
      if (commit_pending)
        error("a table write was accepted while a row commit was pending");
      commit_pending = 1;
      commit_table = table_id;
      commit_feature = feature;
      commit_group = group;
      commit_row = row;
      first_open = data_list + int'(data_position > 0);
      if (length_list > first_open)
        first_open = length_list;
      for (int list = first_open; list < lists.size(); list++) begin
        if (lists[list].feature != feature || lists[list].accepted == 0 || first_accept_cycle(list) < now ||
            lists[list].high != generation[feature])
          continue;
        for (int index = lists[list].first; index < lists[list].first + lists[list].accepted; index++)
          if (!elements[index].alternate) begin
            elements[index].alternate = 1;
            compute(feature, elements[index].position, elements[index].data, 1, elements[index].alternate_index,
                    elements[index].alternate_keep);
          end
        lists[list].high = generation[feature] + 1;
        if (!lists[list].ambiguous) begin
          lists[list].ambiguous = 1;
          ambiguous_lists[feature].push_back(list);
        end
      end
    endfunction

    function void apply_row(int table_id, int feature, int group, row_t row);
      case (table_id)
        TABLE_CONFIG: begin
          config_row[feature] = row;
          config_known[feature] = 1;
        end
        TABLE_SEPARATOR: begin
          separator_row[feature] = row;
          separator_known[feature] = 1;
        end
        default: begin
          boundary_row[feature][group] = row;
          boundary_known[feature][group] = 1;
        end
      endcase
      generation[feature]++;
      config_history[feature].push_back(config_row[feature]);
    endfunction

    // elements accepted on the edge at which the B response appears see the new row
    function void commit_done();
      int feature;
      if (!commit_pending)
        return;
      feature = commit_feature;
      apply_row(commit_table, commit_feature, commit_group, commit_row);
      commit_pending = 0;
      commits_applied++;
      table_commits[commit_table]++;
      for (int index = last_beat_start; index < elements.size(); index++)
        if (elements[index].accept_cycle == now && elements[index].alternate &&
            lists[elements[index].list].feature == feature)
          narrow(elements[index].list, elements[index].generation + 1, elements[index].generation + 1,
                 "an element accepted with the B response");
    endfunction

    // an AXI reset can withdraw the commit or let it finish, so the row is no longer known
    function void commit_lost();
      if (!commit_pending)
        return;
      case (commit_table)
        TABLE_CONFIG: config_known[commit_feature] = 0;
        TABLE_SEPARATOR: separator_known[commit_feature] = 0;
        default: boundary_known[commit_feature][commit_group] = 0;
      endcase
      commit_pending = 0;
      settle_from = NO_CYCLE;
    endfunction

    // a commit withdrawn before the core took it leaves every list on the old row
    function void commit_withdrawn();
      int feature;
      if (!commit_pending)
        return;
      feature = commit_feature;
      settle_from = NO_CYCLE;
      foreach (ambiguous_lists[feature][k])
        if (lists[ambiguous_lists[feature][k]].high > generation[feature])
          narrow(ambiguous_lists[feature][k], 0, generation[feature], "a withdrawn commit");
      commit_pending = 0;
    endfunction

    // An AXI reset either withdraws the commit or lets the core finish it, and by the given cycle the row is
    // fixed. Lists whose first element comes from then on must all see the same row, which they decide.
    function void commit_unsettled(longint from);
      if (!commit_pending)
        return;
      settle_from = from;
      settle_low = generation[commit_feature];
      settle_high = generation[commit_feature] + 1;
    endfunction

    function bit settled(int list);
      return settle_from != NO_CYCLE && lists[list].feature == commit_feature && lists[list].first >= 0 &&
             first_accept_cycle(list) >= settle_from;
    endfunction

    function void commit_settle();
      int feature;
      feature = commit_feature;
      if (!commit_pending || settle_from == NO_CYCLE)
        return;
      if (settle_low == settle_high && settle_low > generation[feature]) begin
        settle_from = NO_CYCLE;
        apply_row(commit_table, feature, commit_group, commit_row);
        commit_pending = 0;
      end else if (settle_low == settle_high)
        commit_withdrawn();
      else
        commit_lost();
    endfunction

    function row_t config_at(int feature, int gen);
      if (gen < config_history[feature].size())
        return config_history[feature][gen];
      if (commit_pending && commit_feature == feature && commit_table == TABLE_CONFIG)
        return commit_row;
      return config_row[feature];
    endfunction

    function void compute(int feature, int position, logic [63:0] data, bit with_commit,
                          output logic [31:0] index, output bit keep);
      row_t configuration;
      row_t separators;
      groups_t groups;
      configuration = config_row[feature];
      separators = separator_row[feature];
      for (int g = 0; g < 8; g++)
        groups[256*g +: 256] = boundary_row[feature][g];
      if (with_commit) begin
        case (commit_table)
          TABLE_CONFIG: configuration = commit_row;
          TABLE_SEPARATOR: separators = commit_row;
          default: groups[256*commit_group +: 256] = commit_row;
        endcase
      end
      index = lane_index(data, configuration, separators, groups);
      keep = lane_keep(position, configuration);
    endfunction

    // stimulus side

    function void flush();
      lists.delete();
      elements.delete();
      tokens.delete();
      for (int f = 0; f < FEATURES; f++)
        ambiguous_lists[f].delete();
      last_beat_start = 0;
      accept_list = 0;
      descriptor_list = 0;
      data_list = 0;
      data_position = 0;
      length_list = 0;
      length_offset = 0;
    endfunction

    function void add_list(int feature, int length, bit last);
      list_t list;
      list.feature = feature;
      list.length = length;
      list.last = last;
      list.first = -1;
      list.accepted = 0;
      list.low = 0;
      list.high = NO_GENERATION;
      list.descriptor_accepted = 0;
      list.descriptor_cycle = 0;
      list.descriptor_offer = 0;
      list.ambiguous = 0;
      list.inconsistent = 0;
      lists.push_back(list);
    endfunction

    // generations that a list may be computed with
    function void narrow(int index, int low, int high, string reason);
      int feature;
      int new_low;
      int new_high;
      feature = lists[index].feature;
      if (settled(index)) begin
        if (settle_low > low)
          low = settle_low;
        if (settle_high < high)
          high = settle_high;
      end
      new_low = (lists[index].low > low) ? lists[index].low : low;
      new_high = (lists[index].high < high) ? lists[index].high : high;
      if (new_low > new_high) begin
        if (lists[index].inconsistent)
          return;
        lists[index].inconsistent = 1;
        error($sformatf("list %0d (feature %0d): %s needs table generation %0d to %0d, its other elements %0d to %0d",
                        index, feature, reason, low, high, lists[index].low, lists[index].high));
        return;
      end
      if (new_low == lists[index].low && new_high == lists[index].high)
        return;
      lists[index].low = new_low;
      lists[index].high = new_high;
      if (settled(index)) begin
        settle_low = new_low;
        settle_high = new_high;
      end
      if (new_high > new_low && new_high != NO_GENERATION && !lists[index].ambiguous) begin
        lists[index].ambiguous = 1;
        ambiguous_lists[feature].push_back(index);
      end

      // a commit takes effect between lists, so generations never go back, and once settled never change
      foreach (ambiguous_lists[feature][k]) begin
        int other;
        bit together;
        other = ambiguous_lists[feature][k];
        together = settled(index) && settled(other);
        if ((other > index || together) && lists[other].low < new_low)
          lists[other].low = new_low;
        if ((other < index || together) && lists[other].high > new_high)
          lists[other].high = new_high;
        if (lists[other].low > lists[other].high)
          error($sformatf("lists %0d and %0d of feature %0d see a table commit in the wrong order",
                          other, index, feature));
      end
    endfunction

    function void accept_descriptor(longint cycle, longint offer);
      now = cycle;
      if (descriptor_list >= lists.size()) begin
        error("bench: a descriptor was accepted with no list behind it");
        return;
      end
      lists[descriptor_list].descriptor_accepted = 1;
      lists[descriptor_list].descriptor_cycle = cycle;
      lists[descriptor_list].descriptor_offer = offer;
      narrow(descriptor_list, generation[lists[descriptor_list].feature], NO_GENERATION,
             "descriptor acceptance");
      descriptor_list++;
    endfunction

    // The tracker starts two lists with elements in an issued cycle, so a slot's issued cycle within its beat
    // follows from the starts up to it. Empty lists and batch ends take none.
    function void accept_beat(longint cycle, logic [511:0] data, int count);
      int starts;
      now = cycle;
      if (count > 8)
        count = 8;
      last_beat_start = elements.size();
      last_beat_cycle = cycle;
      starts = 0;
      for (int slot = 0; slot < count; slot++) begin
        element_t element;
        int feature;
        logic [63:0] value;
        while (accept_list < lists.size() && lists[accept_list].accepted == lists[accept_list].length)
          accept_list++;
        if (accept_list >= lists.size()) begin
          error("bench: an element was accepted with no list behind it");
          return;
        end
        feature = lists[accept_list].feature;
        if (!feature_known(feature))
          error($sformatf("bench: element of feature %0d whose table rows are not known", feature));
        value = data[64*slot +: 64];
        if (lists[accept_list].accepted == 0) begin
          lists[accept_list].first = elements.size();
          starts++;
        end
        element.issue_offset = (starts == 0) ? 0 : (starts - 1) / 2;
        element.list = accept_list;
        element.position = lists[accept_list].accepted;
        element.data = value;
        element.generation = generation[feature];
        element.alternate = commit_pending && commit_feature == feature;
        element.accept_cycle = cycle;
        compute(feature, element.position, value, 0, element.index, element.keep);
        element.alternate_index = element.index;
        element.alternate_keep = element.keep;
        if (element.alternate)
          compute(feature, element.position, value, 1, element.alternate_index, element.alternate_keep);
        elements.push_back(element);
        lists[accept_list].accepted++;
        narrow(accept_list, element.generation, element.generation + int'(element.alternate),
               "an element's acceptance time");
      end
      last_beat_starts = starts;
    endfunction

    // length and offset stream

    function void check_length(longint cycle, int feature, int length, longint offset, bit last);
      int index;
      int low;
      int high;
      int matching_low;
      int matching_high;
      int expected;
      now = cycle;
      if (length_list >= lists.size()) begin
        error($sformatf("length entry with no list pending (feature %0d, length %0d, offset %0d, last %0d)",
                        feature, length, offset, last));
        return;
      end
      index = length_list;
      if (!lists[index].descriptor_accepted)
        error($sformatf("length entry of list %0d before its descriptor was accepted", index));
      if (feature != lists[index].feature || last != lists[index].last)
        error($sformatf("length entry of list %0d: feature %0d last %0d, expected feature %0d last %0d",
                        index, feature, last, lists[index].feature, lists[index].last));
      if (offset != length_offset)
        error($sformatf("length entry of list %0d: offset %0d, expected %0d", index, offset, length_offset));

      // the entry may use any generation still open for the list
      low = lists[index].low;
      high = lists[index].high;
      if (high == NO_GENERATION)
        high = generation[lists[index].feature] + int'(feature_busy(lists[index].feature));
      matching_low = NO_GENERATION;
      matching_high = -1;
      expected = -1;
      for (int gen = low; gen <= high; gen++) begin
        int kept;
        kept = kept_length(lists[index].length, config_at(lists[index].feature, gen));
        if (expected < 0)
          expected = kept;
        if (kept == length) begin
          if (gen < matching_low)
            matching_low = gen;
          matching_high = gen;
        end
      end
      if (matching_high < 0)
        error($sformatf("length entry of list %0d (feature %0d, length %0d): length %0d, expected %0d",
                        index, lists[index].feature, lists[index].length, length, expected));
      else if (lists[index].length != 0)
        narrow(index, matching_low, matching_high, "its length entry");

      length_offset = last ? 0 : (length_offset + longint'(length)) & 64'hffff_ffff;
      length_list++;
      advance_data();
    endfunction

    // lookup data stream, one sequence of indices whatever the beat counts
    function void check_beat(longint cycle, longint presented, logic [511:0] data, int count);
      token_t token;
      now = cycle;
      beats++;
      if (count > 8 || count == 0) begin
        error($sformatf("lkp_count %0d", count));
        if (count > 8)
          count = 8;
      end
      for (int slot = count; slot < 8; slot++)
        if (data[64*slot +: 64] !== 64'd0) begin
          error($sformatf("beat slot %0d at or above lkp_count %0d is %h", slot, count, data[64*slot +: 64]));
          break;
        end
      if (count < 8)
        partial_beats++;
      for (int slot = 0; slot < count; slot++) begin
        token.value = data[64*slot +: 64];
        token.slot = slot;
        token.count = count;
        token.cycle = presented;
        tokens.push_back(token);
      end
      advance_data();
    endfunction

    // windows in which issue can be held, so latency is not judged
    function int open_window(longint start);
      exclusion_start.push_back(start);
      exclusion_end.push_back(64'h3fff_ffff_ffff_ffff);
      return exclusion_start.size() - 1;
    endfunction

    function void close_window(int window, longint last);
      exclusion_end[window] = last;
    endfunction

    function bit excluded(longint first, longint last);
      foreach (exclusion_start[k])
        if (first <= exclusion_end[k] && last >= exclusion_start[k])
          return 1;
      return 0;
    endfunction

    // keep and index of an element for the generations still open for its list
    function void element_state(int element_index, output bit keep, output bit keep_known,
                               output logic [31:0] index, output logic [31:0] other_index,
                               output bit index_ambiguous);
      element_t element;
      list_t list;
      bit keep_low;
      bit keep_high;
      element = elements[element_index];
      list = lists[element.list];
      keep_low = (list.low > element.generation) ? element.alternate_keep : element.keep;
      keep_high = (list.high > element.generation) ? element.alternate_keep : element.keep;
      keep = keep_low;
      keep_known = keep_low == keep_high;
      index = (list.low > element.generation) ? element.alternate_index : element.index;
      other_index = (list.high > element.generation) ? element.alternate_index : element.index;
      index_ambiguous = index != other_index;
    endfunction

    // Moves past dropped elements and finished lists to the next kept element. It stops at an element
    // that is not yet accepted or whose keep flag waits for a commit to settle, and gives its index or -1.
    function int next_kept();
      while (data_list < lists.size()) begin
        bit keep;
        bit keep_known;
        bit index_ambiguous;
        logic [31:0] index;
        logic [31:0] other_index;
        if (data_position >= lists[data_list].length) begin
          data_list++;
          data_position = 0;
          continue;
        end
        if (data_position >= lists[data_list].accepted)
          return -1;
        element_state(lists[data_list].first + data_position, keep, keep_known, index, other_index,
                      index_ambiguous);
        if (!keep_known)
          return -1;
        if (keep)
          return lists[data_list].first + data_position;
        data_position++;
      end
      return -1;
    endfunction

    function void advance_data();
      while (tokens.size() > 0) begin
        token_t token;
        int element_index;
        bit keep;
        bit keep_known;
        bit index_ambiguous;
        logic [31:0] index;
        logic [31:0] other_index;
        longint start;
        longint latency;
        longint element_latency;
        element_t element;
        list_t list;

        token = tokens[0];
        element_index = next_kept();
        if (element_index < 0) begin
          if (data_list >= lists.size()) begin
            error($sformatf("beat index %h with no kept element pending", token.value));
            void'(tokens.pop_front());
            continue;
          end
          if (data_position >= lists[data_list].accepted) begin
            error($sformatf("beat index %h sent before list %0d element %0d was accepted", token.value, data_list,
                            data_position));
            void'(tokens.pop_front());
            continue;
          end
          return;
        end
        element = elements[element_index];
        list = lists[data_list];
        element_state(element_index, keep, keep_known, index, other_index, index_ambiguous);

        if (token.value[63:32] !== 32'd0 || (token.value[31:0] !== index && token.value[31:0] !== other_index))
          error($sformatf("list %0d (feature %0d) element %0d: index %h, expected %h%s", data_list, list.feature,
                          data_position, token.value, index,
                          index_ambiguous ? $sformatf(" or %h", other_index) : ""));
        else if (index_ambiguous) begin
          if (token.value[31:0] === element.index)
            narrow(data_list, element.generation, element.generation, "an element's index");
          else
            narrow(data_list, element.generation + 1, element.generation + 1, "an element's index");
        end

        if (element.alternate && (element.index != element.alternate_index || element.keep != element.alternate_keep))
          telling_checked++;
        if (!list.descriptor_accepted)
          error($sformatf("list %0d element %0d: index sent before the list's descriptor was taken", data_list,
                          data_position));

        // counted from the later of the element's transfer and its descriptor's first offer
        start = (list.descriptor_offer > element.accept_cycle) ? list.descriptor_offer : element.accept_cycle;
        latency = token.cycle - start;
        element_latency = token.cycle - element.accept_cycle;
        latency_checked_all++;
        if (latency > case_max)
          case_max = latency;
        if (latency > latency_max_all) begin
          latency_max_all = latency;
          worst_list = data_list;
          worst_position = data_position;
          worst_start = start;
          worst_presented = token.cycle;
        end
        if (!excluded(element.accept_cycle, token.cycle)) begin
          latency_checked++;
          probe_checked++;
          if (latency > latency_max)
            latency_max = latency;
          if (latency > probe_max)
            probe_max = latency;
          if (latency_limit > 0 && latency > longint'(latency_limit))
            error($sformatf("list %0d element %0d: latency %0d cycles, accepted in cycle %0d, descriptor offered in %0d",
                            data_list, data_position, latency, element.accept_cycle, list.descriptor_offer));

          // The limit also holds from the element's transfer alone when the descriptor was taken by then.
          if (list.descriptor_cycle <= element.accept_cycle) begin
            element_latency_checked++;
            if (element_latency > element_latency_max)
              element_latency_max = element_latency;
            if (latency_limit > 0 && element_latency > longint'(latency_limit))
              error($sformatf("list %0d element %0d: %0d cycles from its transfer in cycle %0d with its descriptor taken ahead",
                              data_list, data_position, element_latency, element.accept_cycle));

            // issued in the cycle after its beat's acceptance, an index that fills a beat leaves after exactly
            // the fill latency
            if (fill_latency > 0 && token.slot == 7 && element.issue_offset == 0 &&
                element_latency != longint'(fill_latency))
              error($sformatf("list %0d element %0d fills a beat %0d cycles after its acceptance, expected %0d",
                              data_list, data_position, element_latency, fill_latency));
          end
        end
        data_position++;
        void'(tokens.pop_front());
      end
    endfunction

    function bit idle();
      if (tokens.size() != 0 || length_list != lists.size())
        return 0;
      void'(next_kept());
      return data_list == lists.size();
    endfunction

    // lists with elements whose descriptors were taken and whose entries were not, which bounds the
    // unstarted lists that the unit holds
    function int lists_without_entry();
      int count;
      count = 0;
      for (int list = length_list; list < descriptor_list; list++)
        count += int'(lists[list].length > 0);
      return count;
    endfunction

    // the list whose elements are still arriving, or -1 between lists
    function int open_list();
      if (accept_list >= lists.size() || lists[accept_list].accepted == 0 ||
          lists[accept_list].accepted == lists[accept_list].length)
        return -1;
      return accept_list;
    endfunction

    function longint first_accept_cycle(int list);
      return elements[lists[list].first].accept_cycle;
    endfunction

    // cycles from the first element of the last list to its descriptor's first offer
    function longint last_lag();
      list_t list;
      if (lists.size() == 0 || lists[$].first < 0)
        return -1;
      list = lists[$];
      return list.descriptor_offer - elements[list.first].accept_cycle;
    endfunction

    function string state();
      return $sformatf("lists %0d, length entries checked %0d, indices checked up to list %0d, tokens waiting %0d",
                       lists.size(), length_list, data_list, tokens.size());
    endfunction

  endclass

endpackage
