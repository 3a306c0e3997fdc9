-- =============================================================================
-- mcb_pipeline.m : descriptor pipeline, cycle by cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------
const
  NUM_BANKS     : 2;
  NUM_WORDS     : 2;
  NUM_LISTS     : 2;
  NUM_READERS   : 2;
  NUM_BUSES     : 1;
  WRITE_DEPTH   : 2;
  VIS_DEPTH     : 3;
  NUM_PAIRS     : NUM_BANKS * NUM_WORDS;
  NUM_CELLS     : 2 * NUM_PAIRS;
  ALL_READERS   : 3;
  NO_LIST       : NUM_LISTS;

  -- run sizes, set per run by the Makefile
  MAX_CELLS     : 3;
  PAUSE_LISTS   : 0;
  DRAIN_CHECK   : false;
  LIST_0_CELLS  : 3;
  LIST_1_CELLS  : 3;
  LIST_1_BOTH   : false;
  IDLE_LIMIT    : 8;

  -- A pair step needs both halves of a pair in use. A cover that is never
  -- hit fails the run, so the pair covers apply only where they can occur.
  PAIR_COVER    : MAX_CELLS >= 2;
  PAUSED_COVER  : MAX_CELLS >= 2 & PAUSE_LISTS > 0;

  -- pause levels of the last reader only
  PAUSED_READER : NUM_READERS - 1;
  NO_TOGGLE     : PAUSE_LISTS;

  -- Admission counts an entry that leaves the write registers in the same
  -- cycle as free. Set to false for the room check as first written.
  COUNT_LEAVING : true;

type
  bank_t     : 0..NUM_BANKS - 1;
  pair_t     : 0..NUM_PAIRS - 1;
  cell_t     : 0..NUM_CELLS - 1;
  list_t     : 0..NUM_LISTS - 1;
  owner_t    : 0..NUM_LISTS;
  reader_t   : 0..NUM_READERS - 1;
  mask_t     : 0..ALL_READERS;
  count_t    : 0..NUM_READERS;
  bus_t      : 0..NUM_BUSES;
  slot_t     : 0..WRITE_DEPTH - 1;
  fill_t     : 0..WRITE_DEPTH;
  vis_t      : 0..VIS_DEPTH - 1;
  vis_fill_t : 0..VIS_DEPTH;
  toggle_t   : 0..NO_TOGGLE;
  input_t    : 0..2 * NUM_LISTS;

  descriptor_t : record
    next   : cell_t;
    bitmap : mask_t;
    count  : count_t;
  end;

  grant_t : record
    valid     : boolean;
    cell      : cell_t;
    lst       : list_t;
    mask      : mask_t;
    desc_only : boolean;
    pair      : boolean;
  end;

  vis_entry_t : record
    lst     : list_t;
    next    : cell_t;
    cell    : cell_t;
    written : boolean;
  end;

var
  -- cell writer
  tail          : array [list_t] of cell_t;
  has_reserved  : array [list_t] of boolean;
  reserved      : array [list_t] of pair_t;
  pair_free     : array [pair_t] of boolean;
  port_valid    : boolean;
  port_list     : list_t;
  port_bitmap   : mask_t;
  staging_valid : boolean;
  staging_cell  : cell_t;
  write_fill    : array [bank_t] of fill_t;
  write_slot    : array [bank_t] of array [slot_t] of cell_t;
  desc_valid    : array [bank_t] of boolean;
  desc_cell     : array [bank_t] of cell_t;
  vis_fill      : vis_fill_t;
  vis           : array [vis_t] of vis_entry_t;
  visible_tail  : array [list_t] of cell_t;

  -- descriptor banks, one half per cell
  memory        : array [cell_t] of descriptor_t;

  -- readers, arbiter and release
  head          : array [reader_t] of array [list_t] of cell_t;
  in_flight     : array [reader_t] of array [list_t] of boolean;
  blocked       : array [reader_t] of array [list_t] of boolean;
  pause         : array [reader_t] of array [list_t] of boolean;
  grant         : array [bank_t] of grant_t;
  resolve       : array [bank_t] of grant_t;
  round_robin   : array [bank_t] of reader_t;
  release       : array [list_t] of cell_t;

  -- drain check
  draining      : boolean;
  idle          : 0..IDLE_LIMIT;

  -- reference state for the checks
  pair_owner    : array [pair_t] of owner_t;
  in_use        : array [cell_t] of boolean;
  data_written  : array [cell_t] of boolean;
  logical       : array [cell_t] of descriptor_t;
  successor     : array [cell_t] of cell_t;
  has_successor : array [cell_t] of boolean;
  last          : array [list_t] of cell_t;
  has_last      : array [list_t] of boolean;
  credited      : array [cell_t] of boolean;

-- -----------------------------------------------------------------------------
-- Index helpers
-- -----------------------------------------------------------------------------
function bank_of(cell : cell_t) : bank_t;
begin
  return cell / (2 * NUM_WORDS);
end;

function pair_of(cell : cell_t) : pair_t;
begin
  return cell / 2;
end;

function half_of(cell : cell_t) : 0..1;
begin
  return cell % 2;
end;

function has(mask : mask_t; r : reader_t) : boolean;
begin
  return ((mask >> r) & 1) = 1;
end;

function with_reader(mask : mask_t; r : reader_t) : mask_t;
begin
  if has(mask, r) then
    return mask;
  end;
  return mask + (1 << r);
end;

function common(a : mask_t; b : mask_t) : mask_t;
var result : mask_t;
begin
  result := 0;
  for r : reader_t do
    if has(a, r) & has(b, r) then
      result := result + (1 << r);
    end;
  end;
  return result;
end;

function popcount(mask : mask_t) : count_t;
var total : count_t;
begin
  total := 0;
  for r : reader_t do
    if has(mask, r) then
      total := total + 1;
    end;
  end;
  return total;
end;

-- The list a reader requests: the highest non-empty list that is not in flight
-- and not paused, else the highest one that is paused and not blocked, for a
-- descriptor-only read.
function request_list(r : reader_t) : owner_t;
var p : list_t;
begin
  for k : list_t do
    p := NUM_LISTS - 1 - k;
    if head[r][p] != visible_tail[p] & !in_flight[r][p] & !pause[r][p] then
      return p;
    end;
  end;
  for k : list_t do
    p := NUM_LISTS - 1 - k;
    if head[r][p] != visible_tail[p] & !in_flight[r][p] & pause[r][p] & !blocked[r][p] then
      return p;
    end;
  end;
  return NO_LIST;
end;

-- The oldest cell in the write port is taken in this cycle: its list has a
-- reserved pair if it goes to half 1, and the bank write registers and the
-- visibility queue have room. Room counts the staging entry, and with
-- COUNT_LEAVING also an entry that is written in this cycle.
function admits() : boolean;
var c : cell_t; b : bank_t; fill : 0..WRITE_DEPTH + 1;
begin
  if !port_valid then
    return false;
  end;
  c := tail[port_list];
  b := bank_of(c);
  fill := write_fill[b];
  if staging_valid then
    if bank_of(staging_cell) = b then
      fill := fill + 1;
    end;
  end;
  if COUNT_LEAVING & write_fill[b] > 0 & !(resolve[b].valid & !resolve[b].desc_only) then
    fill := fill - 1;
  end;
  return (half_of(c) = 0 | has_reserved[port_list]) & fill < WRITE_DEPTH & vis_fill < VIS_DEPTH;
end;

-- A cell offered to list (input - 1) / 2, for reader 0 alone or for both.
function offered_bitmap(input : input_t) : mask_t;
begin
  if (input - 1) % 2 = 0 then
    return 1;
  end;
  return ALL_READERS;
end;

function reserve_list() : owner_t;
begin
  for p : list_t do
    if !has_reserved[p] then
      return p;
    end;
  end;
  return NO_LIST;
end;

function cells_held() : 0..NUM_CELLS + 1;
var total : 0..NUM_CELLS + 1;
begin
  total := 0;
  for c : cell_t do
    if in_use[c] then
      total := total + 1;
    end;
  end;
  if port_valid then
    total := total + 1;
  end;
  return total;
end;

function list_cells(p : list_t) : 0..NUM_CELLS + 1;
var total : 0..NUM_CELLS + 1;
begin
  total := 0;
  for c : cell_t do
    if in_use[c] & pair_owner[pair_of(c)] = p then
      total := total + 1;
    end;
  end;
  if port_valid then
    if port_list = p then
      total := total + 1;
    end;
  end;
  return total;
end;

function list_room(p : list_t) : boolean;
begin
  if p = 0 then
    return list_cells(p) < LIST_0_CELLS;
  end;
  return list_cells(p) < LIST_1_CELLS;
end;

function any_free_pair() : boolean;
begin
  return exists q : pair_t do pair_free[q] end;
end;

-- -----------------------------------------------------------------------------
-- Pair release
-- -----------------------------------------------------------------------------
procedure free_pair(q : pair_t);
begin
  assert !pair_free[q] "pair freed twice";
  for r : reader_t do
    for p : list_t do
      assert pair_of(head[r][p]) != q "pair freed while a reader head points into it";
    end;
  end;
  for p : list_t do
    assert pair_of(release[p]) != q "pair freed while a release pointer points into it";
    assert pair_of(visible_tail[p]) != q "pair freed while a visible tail points into it";
    assert pair_of(tail[p]) != q "pair freed while it is a list's open pair";
    assert !(has_reserved[p] & reserved[p] = q) "pair freed while reserved";
  end;
  for h : 0..1 do
    assert !in_use[2 * q + h] "pair freed with a cell still in use";
    undefine memory[2 * q + h];
    undefine logical[2 * q + h];
    undefine successor[2 * q + h];
    has_successor[2 * q + h] := false;
    data_written[2 * q + h] := false;
    credited[2 * q + h] := false;
  end;
  pair_free[q] := true;
  pair_owner[q] := NO_LIST;
end;

procedure retire(c : cell_t; p : list_t);
begin
  assert credited[c] & logical[c].count = 0 "cell released with copies left";
  in_use[c] := false;
  undefine memory[c];
  undefine logical[c];
  undefine successor[c];
  has_successor[c] := false;
  data_written[c] := false;
  credited[c] := false;
  if has_last[p] then
    if last[p] = c then
      has_last[p] := false;
      undefine last[p];
    end;
  end;
  if half_of(c) = 1 then
    free_pair(pair_of(c));
  end;
end;

-- -----------------------------------------------------------------------------
-- One core cycle
-- -----------------------------------------------------------------------------
procedure cycle(offer : owner_t; offer_bitmap : mask_t; toggle : toggle_t; choice : pair_t;
                first_bank : bank_t);
var
  new_grant      : array [bank_t] of grant_t;
  chosen         : array [reader_t] of boolean;
  chosen_list    : array [reader_t] of list_t;
  chosen_only    : array [reader_t] of boolean;
  winner         : reader_t;
  r2             : reader_t;
  found          : boolean;
  c              : cell_t;
  p              : list_t;
  nxt            : cell_t;
  reserve_for    : owner_t;
  admitted       : boolean;
  admit_cell     : cell_t;
  b              : bank_t;
  free_buses     : bus_t;
  first          : boolean;
  destined       : mask_t;
  wanted         : mask_t;
  got            : mask_t;
  sent           : count_t;
  wb_valid       : array [bank_t] of boolean;
  wb_cell        : array [bank_t] of cell_t;
  wb_count       : array [bank_t] of count_t;
  read_value     : descriptor_t;
  pops           : 0..2;
  progress       : boolean;
  take           : boolean;
  paired         : array [bank_t] of boolean;
  pair_taken     : boolean;
  pair_only      : boolean;
  pair_released  : boolean;
  pair_held      : boolean;
  half_one       : cell_t;
begin
  progress := false;
  pair_taken := false;
  pair_only := false;
  pair_released := false;
  pair_held := false;
  take := admits();

  -- pair marks in the read cycle, from visibility at its start
  for bank : bank_t do
    if grant[bank].valid then
      c := grant[bank].cell;
      grant[bank].pair := half_of(c) = 0 & visible_tail[grant[bank].lst] != c + 1;
    end;
  end;

  -- requests
  for r : reader_t do
    chosen[r] := request_list(r) != NO_LIST;
    undefine chosen_list[r];
    undefine chosen_only[r];
    if chosen[r] then
      chosen_list[r] := request_list(r);
      chosen_only[r] := pause[r][chosen_list[r]];
    end;
  end;

  -- merge and grant, round-robin per bank
  for bank : bank_t do
    new_grant[bank].valid := false;
    undefine new_grant[bank].cell;
    undefine new_grant[bank].lst;
    undefine new_grant[bank].mask;
    undefine new_grant[bank].desc_only;
    undefine new_grant[bank].pair;
    found := false;
    for k : reader_t do
      r2 := (round_robin[bank] + k) % NUM_READERS;
      if !found & chosen[r2] then
        if bank_of(head[r2][chosen_list[r2]]) = bank then
          found := true;
          winner := r2;
        end;
      end;
    end;
    if found then
      p := chosen_list[winner];
      c := head[winner][p];
      new_grant[bank].valid := true;
      new_grant[bank].cell := c;
      new_grant[bank].lst := p;
      new_grant[bank].mask := 0;
      new_grant[bank].desc_only := true;
      for r : reader_t do
        if chosen[r] then
          if chosen_list[r] = p & head[r][p] = c then
            new_grant[bank].mask := with_reader(new_grant[bank].mask, r);
            new_grant[bank].desc_only := new_grant[bank].desc_only & chosen_only[r];
          end;
        end;
      end;
      round_robin[bank] := (winner + 1) % NUM_READERS;
    end;
  end;

  -- visibility in arrival order
  pops := 0;
  while pops < 2 & vis_fill > 0 & vis[0].written do
    p := vis[0].lst;
    assert visible_tail[p] = vis[0].cell "cell made visible out of arrival order";
    assert data_written[vis[0].cell] "cell made visible before its data is written";
    visible_tail[p] := vis[0].next;
    for k : vis_t do
      if k + 1 < vis_fill then
        vis[k] := vis[k + 1];
      else
        undefine vis[k];
      end;
    end;
    vis_fill := vis_fill - 1;
    pops := pops + 1;
    progress := true;
  end;

  -- pair reservation, any free pair
  reserve_for := reserve_list();

  -- admission
  admitted := false;
  undefine admit_cell;
  if take then
    p := port_list;
    c := tail[p];
    assert pair_owner[pair_of(c)] = p "cell taken from a pair its list does not own";
    assert !in_use[c] "cell admitted while still in use";
    if half_of(c) = 0 then
      nxt := c + 1;
    else
      nxt := 2 * reserved[p];
      has_reserved[p] := false;
      undefine reserved[p];
    end;
    tail[p] := nxt;
    in_use[c] := true;
    logical[c].next := nxt;
    logical[c].bitmap := port_bitmap;
    logical[c].count := popcount(port_bitmap);
    credited[c] := false;
    if has_last[p] then
      if in_use[last[p]] then
        successor[last[p]] := c;
        has_successor[last[p]] := true;
      end;
    end;
    last[p] := c;
    has_last[p] := true;
    vis[vis_fill].lst := p;
    vis[vis_fill].next := nxt;
    vis[vis_fill].cell := c;
    vis[vis_fill].written := false;
    vis_fill := vis_fill + 1;
    admitted := true;
    admit_cell := c;
    progress := true;
    port_valid := false;
    undefine port_list;
    undefine port_bitmap;
  end;

  if reserve_for != NO_LIST & any_free_pair() then
    assert pair_free[choice] "reserved pair is not free";
    pair_free[choice] := false;
    assert pair_owner[choice] = NO_LIST "free pair with an owner";
    pair_owner[choice] := reserve_for;
    has_reserved[reserve_for] := true;
    reserved[reserve_for] := choice;
  end;

  -- resolve, bus allocation in rotating bank order
  free_buses := NUM_BUSES;
  first := true;
  for bank : bank_t do
    wb_valid[bank] := false;
    undefine wb_cell[bank];
    undefine wb_count[bank];
    paired[bank] := false;
  end;
  for k : bank_t do
    b := (first_bank + k) % NUM_BANKS;
    if resolve[b].valid then
      c := resolve[b].cell;
      p := resolve[b].lst;
      assert in_use[c] "resolve of a cell not in use";
      destined := common(resolve[b].mask, logical[c].bitmap);
      wanted := 0;
      if !resolve[b].desc_only then
        for r : reader_t do
          if has(destined, r) & !pause[r][p] then
            wanted := with_reader(wanted, r);
          end;
        end;
      end;
      got := 0;
      if wanted != 0 then
        if popcount(wanted) <= free_buses then
          got := wanted;
        elsif first then
          for r : reader_t do
            if has(wanted, r) & popcount(got) < free_buses then
              got := with_reader(got, r);
            end;
          end;
        end;
        free_buses := free_buses - popcount(got);
      end;
      first := false;

      if half_of(c) = 0 then
        nxt := c + 1;
      else
        nxt := logical[c].next;
      end;
      if has_successor[c] then
        assert nxt = successor[c] "next pointer does not lead to the next cell of the list";
      else
        assert nxt = tail[p] "next pointer of the last cell is not the list's tail slot";
      end;

      -- pair step when no granted reader is destined for the half-1 cell
      if resolve[b].pair then
        half_one := c + 1;
        assert in_use[half_one] & data_written[half_one] "pair step over a cell not written";
        if common(resolve[b].mask, logical[half_one].bitmap) = 0 then
          paired[b] := true;
          nxt := logical[half_one].next;
          if has_successor[half_one] then
            assert nxt = successor[half_one] "pair step does not lead to the next cell of the list";
          else
            assert nxt = tail[p] "pair step past the last cell does not lead to the tail slot";
          end;
        end;
      end;

      for r : reader_t do
        if has(resolve[b].mask, r) then
          in_flight[r][p] := false;
          if !has(destined, r) | has(got, r) then
            head[r][p] := nxt;
            progress := true;
            pair_taken := pair_taken | paired[b];
          elsif pause[r][p] then
            blocked[r][p] := true;
          end;
        end;
      end;

      if paired[b] & resolve[b].desc_only then
        pair_only := true;
      end;

      sent := popcount(got);
      if !resolve[b].desc_only then
        assert logical[c].count >= sent "more copies than the count allows";
        logical[c].count := logical[c].count - sent;
        wb_valid[b] := true;
        wb_cell[b] := c;
        wb_count[b] := logical[c].count;
        if logical[c].count = 0 & sent > 0 then
          assert !credited[c] "owner credited twice for one cell";
          credited[c] := true;
        end;
      end;
    end;
  end;

  -- release in list order
  for bank : bank_t do
    if resolve[bank].valid then
      c := resolve[bank].cell;
      p := resolve[bank].lst;
      if c = release[p] & forall r : reader_t do head[r][p] != c end then
        if half_of(c) = 0 then
          release[p] := c + 1;
        else
          release[p] := logical[c].next;
        end;
        retire(c, p);

        -- pair release, the half-1 cell goes with a pair step unless a head stands on it
        if paired[bank] then
          half_one := c + 1;
          if forall r : reader_t do head[r][p] != half_one end then
            release[p] := logical[half_one].next;
            retire(half_one, p);
            pair_released := true;
          else
            pair_held := true;
          end;
        end;
      end;
    end;
  end;

  -- descriptor reads at this edge, before this edge's writes land
  for bank : bank_t do
    if grant[bank].valid then
      c := grant[bank].cell;
      assert !isundefined(memory[c].next) "descriptor read before it was written";
      read_value := memory[c];
      if wb_valid[bank] then
        if wb_cell[bank] = c then
          read_value.count := wb_count[bank];
        end;
      end;
      assert read_value.next = logical[c].next "read returns a stale next pointer";
      assert read_value.bitmap = logical[c].bitmap "read returns a stale bitmap";
      assert read_value.count = logical[c].count "read returns a stale copy count";
      if grant[bank].pair then
        half_one := c + 1;
        assert !isundefined(memory[half_one].next) "half-1 descriptor read before it was written";
        assert memory[half_one].next = logical[half_one].next "half-1 read returns a stale next pointer";
        assert memory[half_one].bitmap = logical[half_one].bitmap "half-1 read returns a stale bitmap";
      end;
    end;
  end;

  -- descriptor writes and cell writes. The cell bank is read at the resolve
  -- edge and a read always wins it. A count write-back takes the descriptor
  -- port, and a new half waits for the next edge without one.
  for bank : bank_t do
    if desc_valid[bank] & !wb_valid[bank] then
      c := desc_cell[bank];
      memory[c] := logical[c];
      for k : vis_t do
        if k < vis_fill then
          if vis[k].cell = c then
            vis[k].written := true;
          end;
        end;
      end;
      desc_valid[bank] := false;
      undefine desc_cell[bank];
    end;
    if wb_valid[bank] then
      memory[wb_cell[bank]].count := wb_count[bank];
    end;
    if !(resolve[bank].valid & !resolve[bank].desc_only) & write_fill[bank] > 0 then
      assert !desc_valid[bank] "new descriptor half overruns one still waiting";
      c := write_slot[bank][0];
      data_written[c] := true;
      progress := true;
      desc_valid[bank] := true;
      desc_cell[bank] := c;
      for k : slot_t do
        if k + 1 < write_fill[bank] then
          write_slot[bank][k] := write_slot[bank][k + 1];
        else
          undefine write_slot[bank][k];
        end;
      end;
      write_fill[bank] := write_fill[bank] - 1;
    end;
  end;

  -- staging into the bank write registers
  if staging_valid then
    b := bank_of(staging_cell);
    assert write_fill[b] < WRITE_DEPTH "bank write registers overflow";
    write_slot[b][write_fill[b]] := staging_cell;
    write_fill[b] := write_fill[b] + 1;
  end;
  staging_valid := admitted;
  undefine staging_cell;
  if admitted then
    staging_cell := admit_cell;
  end;

  -- grant and in-flight registers
  for bank : bank_t do
    if new_grant[bank].valid then
      for r : reader_t do
        if has(new_grant[bank].mask, r) then
          in_flight[r][new_grant[bank].lst] := true;
        end;
      end;
    end;
  end;
  resolve := grant;
  grant := new_grant;

  -- pause levels for the next cycle
  for r : reader_t do
    for k : list_t do
      if !pause[r][k] then
        blocked[r][k] := false;
      end;
    end;
  end;
  if toggle != NO_TOGGLE then
    pause[PAUSED_READER][toggle] := !pause[PAUSED_READER][toggle];
  end;

  -- pair steps reached
  cover !PAIR_COVER | pair_taken "pair step";
  cover !PAIR_COVER | pair_released "pair release";
  cover !PAIR_COVER | pair_held "pair step with a head left on the half-1 cell";
  cover !PAUSED_COVER | pair_only "pair step of a descriptor-only grant";

  -- cycles without progress while draining
  if draining & !progress then
    assert idle + 1 < IDLE_LIMIT "no progress while draining: deadlock or livelock";
    idle := idle + 1;
  else
    idle := 0;
  end;

  -- write port
  if offer != NO_LIST & !port_valid then
    port_valid := true;
    port_list := offer;
    port_bitmap := offer_bitmap;
  end;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------
-- List p opens on pair p and reserves the pair of the same word in the other
-- bank, so the first pair change of each list crosses banks.
startstate "reset"
begin
  for q : pair_t do
    pair_free[q] := true;
    pair_owner[q] := NO_LIST;
  end;
  for c : cell_t do
    undefine memory[c];
    undefine logical[c];
    undefine successor[c];
    has_successor[c] := false;
    in_use[c] := false;
    data_written[c] := false;
    credited[c] := false;
  end;
  for p : list_t do
    pair_free[p * NUM_WORDS] := false;
    pair_owner[p * NUM_WORDS] := p;
    pair_free[((1 - p) * NUM_WORDS) + 1] := false;
    pair_owner[((1 - p) * NUM_WORDS) + 1] := p;
    tail[p] := 2 * p * NUM_WORDS;
    has_reserved[p] := true;
    reserved[p] := (1 - p) * NUM_WORDS + 1;
    visible_tail[p] := tail[p];
    release[p] := tail[p];
    undefine last[p];
    has_last[p] := false;
    for r : reader_t do
      head[r][p] := tail[p];
      in_flight[r][p] := false;
      blocked[r][p] := false;
      pause[r][p] := false;
    end;
  end;
  port_valid := false;
  undefine port_list;
  undefine port_bitmap;
  staging_valid := false;
  undefine staging_cell;
  for bank : bank_t do
    write_fill[bank] := 0;
    undefine write_slot[bank];
    desc_valid[bank] := false;
    undefine desc_cell[bank];
    grant[bank].valid := false;
    undefine grant[bank].cell;
    undefine grant[bank].lst;
    undefine grant[bank].mask;
    undefine grant[bank].desc_only;
    undefine grant[bank].pair;
    resolve[bank] := grant[bank];
    round_robin[bank] := 0;
  end;
  vis_fill := 0;
  undefine vis;
  draining := false;
  idle := 0;
end;

-- -----------------------------------------------------------------------------
-- One rule per cycle: an offered cell, a pause toggle of the last reader, the
-- free pair that a reservation takes and the bank that bus allocation starts
-- from. Both choices are free, which covers the rotation orders of the design.
-- Where pauses are modeled, a cycle carries an offered cell or a pause change
-- but not both. To keep a run under five minutes, it can hold each list to a
-- number of cells, and give list 1 only cells for both readers (input 3 is
-- the list 1 cell for reader 0 alone).
-- -----------------------------------------------------------------------------
function drained() : boolean;
begin
  return !port_valid & !staging_valid & vis_fill = 0 & forall c : cell_t do !in_use[c] end;
end;

ruleset input : input_t; toggle : toggle_t; choice : pair_t; first_bank : bank_t do
  rule "cycle"
    (PAUSE_LISTS = 0 | input = 0 | toggle = NO_TOGGLE)
    & (!LIST_1_BOTH | input != 3)
    & (input = 0 | list_room((input - 1) / 2))
    & (first_bank = 0 | (resolve[0].valid & resolve[1].valid))
    & (choice = 0 | reserve_list() != NO_LIST)
    & (!draining | (input = 0 & toggle = NO_TOGGLE & !drained()))
    & (input = 0 | ((!port_valid | admits()) & cells_held() < MAX_CELLS))
    & ((reserve_list() != NO_LIST & any_free_pair()) -> pair_free[choice])
  ==>
  begin
    if input = 0 then
      cycle(NO_LIST, 1, toggle, choice, first_bank);
    else
      cycle((input - 1) / 2, offered_bitmap(input), toggle, choice, first_bank);
    end;
  end;
end;

-- Input stops and every pause lifts. The buffer must then drain with some
-- progress in every IDLE_LIMIT cycles.
rule "drain"
  DRAIN_CHECK & !draining & !drained()
==>
begin
  draining := true;
  for r : reader_t do
    for p : list_t do
      pause[r][p] := false;
    end;
  end;
end;

-- A drained buffer holds only the open and reserved pairs of its lists, and
-- every head and release pointer waits on the tail slot.
rule "resume input"
  draining & drained()
==>
begin
  for q : pair_t do
    assert pair_free[q] | exists p : list_t do
      pair_of(tail[p]) = q | (has_reserved[p] & reserved[p] = q)
    end "pair leaked after the buffer drained";
  end;
  for p : list_t do
    assert release[p] = tail[p] "release pointer short of the tail after the buffer drained";
    for r : reader_t do
      assert head[r][p] = tail[p] "reader head short of the tail after the buffer drained";
    end;
  end;
  draining := false;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------
invariant "a free pair has no owner"
  forall q : pair_t do pair_free[q] = (pair_owner[q] = NO_LIST) end;

invariant "every reader head lies in a pair of its own list"
  forall r : reader_t do forall p : list_t do
    pair_owner[pair_of(head[r][p])] = p
  end end;

invariant "a cell in use lies in a pair of its list"
  forall c : cell_t do in_use[c] -> pair_owner[pair_of(c)] != NO_LIST end;
