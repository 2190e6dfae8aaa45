-- Cloquet-MQE slice read, forward and write pipeline

const
  QUEUE_DEPTH: 2;
  REP_BUFFER_DEPTH: 4;
  QUOTE_WORDS: 2;
  HALVES: 2;

  -- stage ages in cycles since issue
  AGE_R1: 0;
  AGE_M: 4;
  AGE_W: 5;
  AGE_LAST: 8;

  -- forwarding sources at M, issued 2 and 4 cycles earlier
  FORWARD_NEAR: 6;
  FORWARD_FAR: 8;

type
  word_index_t: scalarset(QUOTE_WORDS);
  half_t: scalarset(HALVES);
  value_t: scalarset(2);
  age_t: 0..AGE_LAST;
  queue_count_t: 0..QUEUE_DEPTH;
  rep_count_t: 0..REP_BUFFER_DEPTH;
  rank_t: 0..AGE_W;

  word_t: array[half_t] of value_t;
  kind_t: enum { KIND_ENTRY, KIND_RING_READ, KIND_RING_WRITE };

  access_t: record
    valid: boolean;
    kind: kind_t;
    word: word_index_t;
    half: half_t;
    data: value_t;
    rank: rank_t;
    read: word_t;
    merged: word_t;
    expected_old: value_t;
    expected_word: word_t;
  end;

var
  even: boolean;
  queue_count: queue_count_t;
  ring_pending: boolean;
  ring_waited: boolean;
  stage: array[age_t] of access_t;
  store: array[word_index_t] of word_t;
  reference: array[word_index_t] of word_t;
  rep_count: rep_count_t;

procedure clear_stage(age: age_t);
begin
  undefine stage[age];
  stage[age].valid := false;
end;

function entries_in_flight(last_age: age_t): rank_t;
var
  count: rank_t;
begin
  count := 0;
  for age: 0..AGE_W do
    if age <= last_age & stage[age].valid & stage[age].kind = KIND_ENTRY then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function ring_in_flight(): boolean;
begin
  for age: 0..AGE_W do
    if stage[age].valid & stage[age].kind != KIND_ENTRY then
      return true;
    endif;
  endfor;
  return ring_pending;
end;

function pipeline_empty(): boolean;
begin
  for age: 0..AGE_W do
    if stage[age].valid then
      return false;
    endif;
  endfor;
  return true;
end;

-- Replacements in the buffer once this cycle's send and write are done
function rep_after_edge(ready: boolean): rep_count_t;
var
  count: rep_count_t;
begin
  count := rep_count;
  if ready & rep_count > 0 then
    count := count - 1;
  endif;
  if stage[AGE_W].valid & stage[AGE_W].kind = KIND_ENTRY & rep_count < REP_BUFFER_DEPTH then
    count := count + 1;
  endif;
  return count;
end;

-- An entry issues only while the replacement buffer has a place for every
-- entry already issued and not yet written, and one more.
function output_room(ready: boolean): boolean;
begin
  return rep_after_edge(ready) + entries_in_flight(AGE_M) < REP_BUFFER_DEPTH;
end;

function entry_issues(ready: boolean): boolean;
begin
  return !even & !ring_pending & queue_count > 0 & output_room(ready);
end;

function ring_issues(): boolean;
begin
  return !even & ring_pending;
end;

function quiescent(): boolean;
begin
  return queue_count = 0 & !ring_pending & pipeline_empty() & rep_count = 0;
end;

-- Forward the newest in-flight word and merge the access's half
procedure forward_and_merge();
var
  forwarded: word_t;
begin
  alias access: stage[AGE_M] do
    forwarded := access.read;
    if stage[FORWARD_FAR].valid & stage[FORWARD_FAR].word = access.word then
      forwarded := stage[FORWARD_FAR].merged;
    endif;
    if stage[FORWARD_NEAR].valid & stage[FORWARD_NEAR].word = access.word then
      forwarded := stage[FORWARD_NEAR].merged;
    endif;

    -- compare the old state with the serial reference
    assert forwarded[access.half] = access.expected_old "old state differs from the serial reference";
    access.merged := forwarded;
    if access.kind != KIND_RING_READ then
      access.merged[access.half] := access.data;
    endif;
    assert access.merged = access.expected_word "merged word differs from the serial reference";
    undefine access.read;
    undefine access.expected_old;
    undefine access.expected_word;
  endalias;
end;

-- Read at R1, merge at M, send one replacement and write at W, then shift
procedure clock(ready: boolean);
var
  count: rep_count_t;
begin
  -- read the quote word at R1 on an even cycle
  if stage[AGE_R1].valid then
    assert even "read on an odd cycle";
    stage[AGE_R1].read := store[stage[AGE_R1].word];
  endif;

  -- forward and merge at M
  if stage[AGE_M].valid then
    forward_and_merge();
  endif;

  -- send a replacement from the buffer
  count := rep_count;
  if ready & rep_count > 0 then
    count := count - 1;
  endif;

  -- write at W on an odd cycle and retire
  alias access: stage[AGE_W] do
    if access.valid then
      assert !even "write on an even cycle";
      store[access.word] := access.merged;

      -- younger accesses of this word will forward it, so their reads are dead
      for age: 0..AGE_M do
        if stage[age].valid & stage[age].word = access.word then
          undefine stage[age].read;
        endif;
      endfor;

      if access.kind = KIND_ENTRY then
        assert access.rank = 0 "replacement out of entry order";
        for age: 0..AGE_M do
          if stage[age].valid & stage[age].kind = KIND_ENTRY then
            stage[age].rank := stage[age].rank - 1;
          endif;
        endfor;
        assert rep_count < REP_BUFFER_DEPTH "replacement buffer overflow";
        count := count + 1;
      endif;
      undefine access.kind;
      undefine access.half;
      undefine access.data;
      undefine access.rank;
    endif;
  endalias;
  rep_count := count;

  -- advance every stage
  for age: age_t do
    if age < AGE_LAST then
      stage[AGE_LAST - age] := stage[AGE_LAST - age - 1];
    endif;
  endfor;
  clear_stage(AGE_R1);

  -- a far source shadowed by a near one of the same word is dead
  if stage[FORWARD_NEAR].valid & stage[FORWARD_FAR].valid
     & stage[FORWARD_NEAR].word = stage[FORWARD_FAR].word then
    undefine stage[FORWARD_FAR].merged;
  endif;
end;

-- Put an access into R1 for the next even cycle, with the old state that the
-- serial reference holds after every access issued before it
procedure issue(kind: kind_t; word: word_index_t; half: half_t);
var
  rank: rank_t;
begin
  rank := entries_in_flight(AGE_W);
  alias access: stage[AGE_R1] do
    access.valid := true;
    access.kind := kind;
    access.word := word;
    access.half := half;
    access.expected_old := reference[word][half];
    if kind = KIND_ENTRY then
      access.rank := rank;
    endif;
  endalias;
end;

-- Apply a write to the serial reference in issue order
procedure write_reference(word: word_index_t; half: half_t; data: value_t);
begin
  stage[AGE_R1].data := data;
  reference[word][half] := data;
end;

-- Take new requests, count a ring access's wait, and move to the next cycle
procedure finish_cycle(arrive: boolean; ring_arrive: boolean);
begin
  if ring_pending then
    assert !ring_waited "ring access waited past an issue slot";
    ring_waited := true;
  endif;
  if arrive then
    queue_count := queue_count + 1;
  endif;
  if ring_arrive then
    ring_pending := true;
    ring_waited := false;
  endif;
  if stage[AGE_R1].valid then
    stage[AGE_R1].expected_word := reference[stage[AGE_R1].word];
  endif;
  even := !even;
end;

function requests_legal(arrive: boolean; ring_arrive: boolean): boolean;
begin
  return (arrive -> queue_count < QUEUE_DEPTH) & (ring_arrive -> !ring_in_flight());
end;

ruleset initial: value_t do
  startstate "power up"
  begin
    even := true;
    queue_count := 0;
    ring_pending := false;
    undefine ring_waited;
    for age: age_t do
      clear_stage(age);
    endfor;

    -- the host writes every quote word through the ring before traffic
    for word: word_index_t do
      for half: half_t do
        store[word][half] := initial;
        reference[word][half] := initial;
      endfor;
    endfor;
    rep_count := 0;
  end;
endruleset;

-- One rule is one core clock cycle. An entry's or ring access's attributes
-- are chosen as it issues, because nothing reads them before.
ruleset arrive: boolean; ring_arrive: boolean; ready: boolean do
  rule "cycle without issue"
    requests_legal(arrive, ring_arrive) & !ring_issues() & !entry_issues(ready)
  ==>
  begin
    clock(ready);
    finish_cycle(arrive, ring_arrive);
  end;

  ruleset word: word_index_t; half: half_t do
    rule "cycle issuing a ring read"
      requests_legal(arrive, ring_arrive) & ring_issues()
    ==>
    begin
      clock(ready);
      issue(KIND_RING_READ, word, half);
      ring_pending := false;
      undefine ring_waited;
      finish_cycle(arrive, ring_arrive);
    end;

    ruleset data: value_t do
      rule "cycle issuing a ring write"
        requests_legal(arrive, ring_arrive) & ring_issues()
      ==>
      begin
        clock(ready);
        issue(KIND_RING_WRITE, word, half);
        write_reference(word, half, data);
        ring_pending := false;
        undefine ring_waited;
        finish_cycle(arrive, ring_arrive);
      end;

      rule "cycle issuing an entry"
        requests_legal(arrive, ring_arrive) & entry_issues(ready)
      ==>
      begin
        clock(ready);
        issue(KIND_ENTRY, word, half);
        write_reference(word, half, data);
        queue_count := queue_count - 1;
        finish_cycle(arrive, ring_arrive);
      end;
    endruleset;
  endruleset;
endruleset;

invariant "quote store equals the serial reference when the pipeline is empty"
  pipeline_empty() -> store = reference;

liveness "every entry leaves and every ring access is answered"
  quiescent();
