-- -----------------------------------------------------------------------------
-- pipeline.m  Partition read pipeline from A0 to M1, cycle by cycle
-- -----------------------------------------------------------------------------

const
  BANKS          : 2;
  FILL_CREDITS   : 2;
  RESULT_CREDITS : 2;
  INDEX          : 8;

  -- Fault injection for checking the checks, 0 in normal runs.
  -- 1 the younger beat writes first, 2 forced write without holding the
  -- pair, 3 issue without a result credit, 4 no skid entry at A0, 5 replay
  -- drops the rest of pixel B.
  FAULT          : 0;

  -- bank use of one pair
  UNUSED         : 0;
  A_ONLY         : 1;
  B_ONLY         : 2;
  SAME_WORD      : 3;
  OTHER_WORD     : 4;

  -- decision at A1
  EMPTY          : 0;
  FORCE_STALL    : 1;
  CREDIT_STALL   : 2;
  REPLAY         : 3;
  ISSUE          : 4;

type
  bank_t      : 0..BANKS-1;
  use_t       : 0..4;
  index_t     : 0..INDEX-1;
  count_t     : 0..2 * BANKS;
  decision_t  : 0..4;
  footprint_t : array [bank_t] of use_t;
  words_t     : array [bank_t] of boolean;

var
  -- R0 and R1
  next_index     : index_t;
  r1_valid       : boolean;
  r1_index       : index_t;
  stall_q        : boolean;

  -- A0: skid entry and footprint registers
  skid_valid     : boolean;
  skid_index     : index_t;
  fp_valid       : boolean;
  fp_index       : index_t;
  fp_use         : footprint_t;
  fp_expected    : count_t;
  fp_reserved    : boolean;

  -- A1 output: bank request registers, read in M0
  req_valid      : boolean;
  req_index      : index_t;
  req_banks      : words_t;
  req_served     : count_t;
  req_last       : boolean;
  req_expected   : count_t;

  -- M1: texel select registers
  m1_valid       : boolean;
  m1_index       : index_t;
  m1_served      : count_t;
  m1_last        : boolean;
  m1_expected    : count_t;
  assembled      : count_t;
  next_complete  : index_t;

  -- fill queue, oldest first
  queue          : array [0..FILL_CREDITS-1] of words_t;
  queue_count    : 0..FILL_CREDITS;
  force          : boolean;
  fill_credits   : 0..FILL_CREDITS;
  credit_return  : 0..FILL_CREDITS;

  -- result credits
  result_credits : 0..RESULT_CREDITS;
  results_out    : 0..RESULT_CREDITS;

  pair_toggle    : boolean;
  beat_toggle    : boolean;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function uses_a(use : use_t) : boolean;
begin
  return use = A_ONLY | use = SAME_WORD | use = OTHER_WORD;
end;

function uses_b(use : use_t) : boolean;
begin
  return use = B_ONLY | use = SAME_WORD | use = OTHER_WORD;
end;

function requests(footprint : footprint_t) : count_t;
var
  total : count_t;
begin
  total := 0;
  for bank : bank_t do
    if uses_a(footprint[bank]) then
      total := total + 1;
    end;
    if uses_b(footprint[bank]) then
      total := total + 1;
    end;
  endfor;
  return total;
end;

-- A full queue stops the pair for one cycle whatever it reads, so that the
-- decision does not wait for the footprint compare. The cycle after is the
-- forced write, in which the full queue is ignored.
function forces_write() : boolean;
begin
  return fp_valid & queue_count = FILL_CREDITS & !force;
end;

function decide() : decision_t;
begin
  if !fp_valid then
    return EMPTY;
  end;
  if forces_write() & FAULT != 2 then
    return FORCE_STALL;
  end;
  if !fp_reserved & result_credits = 0 & FAULT != 3 then
    return CREDIT_STALL;
  end;
  if exists bank : bank_t do fp_use[bank] = OTHER_WORD endexists then
    return REPLAY;
  end;
  return ISSUE;
end;

function loads_footprint(decision : decision_t) : boolean;
begin
  if decision != EMPTY & decision != ISSUE then
    return false;
  end;
  return skid_valid | (!stall_q & r1_valid);
end;

function valid_footprint(use_0 : use_t; use_1 : use_t) : boolean;
begin
  return (uses_a(use_0) | uses_a(use_1)) & (uses_b(use_0) | uses_b(use_1));
end;

function credits_held() : 0..3;
var
  held : 0..3;
begin
  held := 0;
  if fp_valid then
    if fp_reserved then
      held := held + 1;
    end;
  end;
  if req_valid then
    if req_last then
      held := held + 1;
    end;
  end;
  if m1_valid then
    if m1_last then
      held := held + 1;
    end;
  end;
  return held;
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------

-- The parameters are the inputs of the cycle: the footprint computed at A0
-- when one is loaded, a fill beat arriving, and a result credit returning.
ruleset use_0 : use_t; use_1 : use_t; arrive : boolean; credit : boolean do
  rule "clock"
    (loads_footprint(decide())
       -> valid_footprint(use_0, use_1))
  & (!loads_footprint(decide())
       -> use_0 = UNUSED & use_1 = UNUSED)
  & (arrive -> fill_credits > 0)
  & (credit -> results_out > 0)
  ==>
  var
    decision  : decision_t;
    forcing   : boolean;
    loading   : boolean;
    advancing : boolean;
    footprint : footprint_t;
    written   : array [0..FILL_CREDITS-1] of boolean;
    completed : 0..FILL_CREDITS;
    returned  : 0..FILL_CREDITS;
  begin
    footprint[0] := use_0;
    footprint[1] := use_1;
    decision := decide();
    forcing := forces_write();
    loading := loads_footprint(decision);

    -- M0: bank writes around the reads
    for bank : bank_t do
      if force & queue[0][bank] then
        if req_valid & req_banks[bank] then
          error "forced fill write meets a read on one bank";
        end;
        queue[0][bank] := false;
      elsif !(req_valid & req_banks[bank]) then
        if FAULT = 1 & queue_count = 2 & queue[1][bank] then
          queue[1][bank] := false;
        elsif queue_count >= 1 & queue[0][bank] then
          queue[0][bank] := false;
        elsif queue_count = 2 & queue[1][bank] then
          queue[1][bank] := false;
        end;
      end;
    endfor;

    -- beats that completed, oldest first
    for position : 0..FILL_CREDITS-1 do
      written[position] := false;
      if position < queue_count then
        written[position] := forall bank : bank_t do !queue[position][bank] endforall;
      end;
    endfor;
    if queue_count = 2 & written[1] & !written[0] then
      error "younger fill beat completed before the oldest";
    end;
    completed := 0;
    if queue_count >= 1 & written[0] then
      completed := 1;
      if queue_count = 2 & written[1] then
        completed := 2;
      end;
    end;
    for step : 1..FILL_CREDITS do
      if step <= completed then
        if queue_count = 2 then
          queue[0] := queue[1];
        else
          undefine queue[0];
        end;
        undefine queue[1];
        queue_count := queue_count - 1;
        beat_toggle := !beat_toggle;
      end;
    endfor;
    if force & completed = 0 then
      error "forced write did not complete the oldest beat";
    end;

    -- M1: assemble the pair
    if m1_valid then
      if m1_index != next_complete then
        error "order: texels of a pair reach M1 out of order";
      end;
      assembled := assembled + m1_served;
      if m1_last then
        if assembled != m1_expected then
          error "a texel request was not read exactly once";
        end;
        assembled := 0;
        next_complete := (next_complete + 1) % INDEX;
        if results_out = RESULT_CREDITS then
          error "more pairs hold result credits than exist";
        end;
        results_out := results_out + 1;
        pair_toggle := !pair_toggle;
      end;
    end;
    m1_valid := req_valid;
    if req_valid then
      m1_index := req_index;
      m1_served := req_served;
      m1_last := req_last;
      if req_last then
        m1_expected := req_expected;
      else
        undefine m1_expected;
      end;
    else
      undefine m1_index;
      undefine m1_served;
      undefine m1_last;
      undefine m1_expected;
    end;

    -- A1: decision and bank request registers
    undefine req_index;
    undefine req_banks;
    undefine req_served;
    undefine req_last;
    undefine req_expected;
    req_valid := false;
    advancing := decision = EMPTY;

    if decision = REPLAY | decision = ISSUE then
      if !fp_reserved then
        if result_credits = 0 then
          error "result credit count would go negative";
        end;
        result_credits := result_credits - 1;
        fp_reserved := true;
      end;

      req_valid := true;
      req_index := fp_index;
      req_served := 0;
      for bank : bank_t do
        req_banks[bank] := fp_use[bank] != UNUSED;
        if uses_a(fp_use[bank]) then
          req_served := req_served + 1;
        end;
        if fp_use[bank] = B_ONLY | fp_use[bank] = SAME_WORD then
          req_served := req_served + 1;
        end;
      endfor;

      if decision = REPLAY & FAULT != 5 then
        req_last := false;
        for bank : bank_t do
          if fp_use[bank] = OTHER_WORD then
            fp_use[bank] := B_ONLY;
          else
            fp_use[bank] := UNUSED;
          end;
        endfor;
      else
        req_last := true;
        req_expected := fp_expected;
        advancing := true;
      end;
    end;

    -- A0: footprint registers, skid entry, R0 and R1
    if advancing then
      if skid_valid & !stall_q & r1_valid then
        error "skid entry and A0 output compete for the footprint registers";
      end;
      if loading then
        fp_valid := true;
        if skid_valid then
          fp_index := skid_index;
          skid_valid := false;
          undefine skid_index;
        else
          fp_index := r1_index;
        end;
        fp_use := footprint;
        fp_expected := requests(footprint);
        fp_reserved := false;
      else
        fp_valid := false;
        undefine fp_index;
        undefine fp_use;
        undefine fp_expected;
        undefine fp_reserved;
      end;
    elsif !stall_q & r1_valid & FAULT != 4 then
      if skid_valid then
        error "skid entry overflows";
      end;
      skid_valid := true;
      skid_index := r1_index;
    end;

    if !stall_q then
      r1_valid := true;
      r1_index := next_index;
      next_index := (next_index + 1) % INDEX;
    end;
    stall_q := fp_valid & !advancing;
    force := forcing;

    -- fill link and credits
    returned := credit_return;
    credit_return := completed;
    if fill_credits + returned > FILL_CREDITS then
      error "fill credit returned beyond the initial count";
    end;
    fill_credits := fill_credits + returned;
    if arrive then
      fill_credits := fill_credits - 1;
      if queue_count = FILL_CREDITS then
        error "fill beat arrives with the fill queue full";
      end;
      for bank : bank_t do
        queue[queue_count][bank] := true;
      endfor;
      queue_count := queue_count + 1;
    end;

    -- result credits from the top
    if credit then
      results_out := results_out - 1;
      result_credits := result_credits + 1;
    end;
  endrule;
endruleset;

-- -----------------------------------------------------------------------------
-- Start state and properties
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  next_index := 0;
  r1_valid := false;
  undefine r1_index;
  stall_q := false;
  skid_valid := false;
  undefine skid_index;
  fp_valid := false;
  undefine fp_index;
  undefine fp_use;
  undefine fp_expected;
  undefine fp_reserved;
  req_valid := false;
  undefine req_index;
  undefine req_banks;
  undefine req_served;
  undefine req_last;
  undefine req_expected;
  m1_valid := false;
  undefine m1_index;
  undefine m1_served;
  undefine m1_last;
  undefine m1_expected;
  assembled := 0;
  next_complete := 0;
  undefine queue;
  queue_count := 0;
  force := false;
  fill_credits := FILL_CREDITS;
  credit_return := 0;
  result_credits := RESULT_CREDITS;
  results_out := 0;
  pair_toggle := false;
  beat_toggle := false;
endstartstate;

invariant "fill credits conserved"
  fill_credits + credit_return + queue_count = FILL_CREDITS;

invariant "result credits conserved"
  result_credits + results_out + credits_held() = RESULT_CREDITS;

liveness "pairs keep completing, even"
  pair_toggle = false;

liveness "pairs keep completing, odd"
  pair_toggle = true;

liveness "fill beats keep completing, even"
  beat_toggle = false;

liveness "fill beats keep completing, odd"
  beat_toggle = true;

cover "skid entry holds a pair"
  skid_valid;

cover "forced write cycle"
  force;

cover "rest of pixel B replays"
  req_valid & !req_last;

cover "pair waits for a result credit"
  decide() = CREDIT_STALL;

cover "fill queue full"
  queue_count = FILL_CREDITS;
