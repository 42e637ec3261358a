-- One engine table slot behind hb_ring_access, clocked on clk_core. Every rule
-- firing is one clock edge. The ring side and the pipeline are free inputs:
-- when an access arrives, whether the pipeline can commit it, when a committed
-- access finishes, when the 1,024-cycle timer runs out, and when either reset
-- comes. The ring master may issue its next access as soon as its previous
-- one was answered or discarded by a ring reset.

const
  ID_COUNT: 2;

type
  access_id: 0 .. ID_COUNT - 1;

  access_state: enum { access_idle, access_wait_ready, access_slot };

  slot_state: enum { slot_idle, slot_committed, slot_answered };

var
  -- ring side and handshake
  ring_outstanding: boolean;
  ring_id: access_id;
  next_id: access_id;
  offer_valid: boolean;
  offer_id: access_id;

  -- hb_ring_access
  access: access_state;
  access_id_q: access_id;
  aborted: boolean;
  expired: boolean;
  engine_ready: boolean;

  -- pipeline slot
  slot: slot_state;
  done_q: boolean;
  busy_q: boolean;

  -- checker state
  effect_done: boolean;
  quiet: boolean;

procedure drop_access();
begin
  access := access_idle;
  undefine access_id_q;
  aborted := false;
  expired := false;
end;

procedure respond(busy: boolean);
begin
  assert !aborted "response to an aborted access";
  assert ring_outstanding "response with no access outstanding";
  assert access_id_q = ring_id "response to an older access";
  assert !(busy & effect_done) "busy answer after the access took effect";
  assert busy | effect_done "done answer without effect";
  ring_outstanding := false;
  undefine ring_id;
end;

ruleset arrive: boolean; abort: boolean; core_reset: boolean; ready_rise: boolean;
        can_commit: boolean; can_finish: boolean; timer_end: boolean do
rule "clock edge"
  !(quiet & (arrive | abort | core_reset))
==>
var
  slot_valid: boolean;
  slot_expired: boolean;
  done: boolean;
  busy: boolean;
begin
  slot_valid := access = access_slot;
  slot_expired := expired;
  done := done_q;
  busy := busy_q;
  done_q := false;
  busy_q := false;

  -- core reset drops the access and restarts the handshake from idle
  if core_reset then
    drop_access();
    engine_ready := false;
    slot := slot_idle;
    offer_valid := false;
    undefine offer_id;
    ring_outstanding := false;
    undefine ring_id;
    effect_done := false;
    return;
  end;

  if ready_rise then
    engine_ready := true;
  end;

  -- ring master
  if arrive & !ring_outstanding then
    ring_outstanding := true;
    ring_id := next_id;
    next_id := (next_id + 1) % ID_COUNT;
    offer_valid := true;
    offer_id := ring_id;
  end;

  -- slot answer reaches hb_ring_access
  if done then
    assert access = access_slot "slot done with no access";
    if !aborted then
      respond(busy);
    end;
    drop_access();
    effect_done := false;
  end;

  -- timer
  if access != access_idle & timer_end then
    if access = access_wait_ready then
      if !aborted then
        respond(true);
      end;
      drop_access();
    else
      expired := true;
    end;
  end;

  -- take a new access only from idle
  if access = access_idle & !done & offer_valid then
    access := engine_ready ? access_slot : access_wait_ready;
    access_id_q := offer_id;
    offer_valid := false;
    undefine offer_id;
    aborted := false;
    expired := false;
    effect_done := false;
  elsif access = access_wait_ready & engine_ready then
    access := access_slot;
  end;

  -- ring reset seen through the handshake
  if abort then
    offer_valid := false;
    undefine offer_id;
    ring_outstanding := false;
    undefine ring_id;
    if access = access_wait_ready then
      drop_access();
    elsif access = access_slot then
      aborted := true;
    end;
  end;

  -- pipeline slot
  switch slot
  case slot_idle:
    if slot_valid then
      if slot_expired then
        done_q := true;
        busy_q := true;
        slot := slot_answered;
      elsif can_commit then
        effect_done := true;
        if can_finish then
          done_q := true;
          slot := slot_answered;
        else
          slot := slot_committed;
        end;
      end;
    end;
  case slot_committed:
    assert slot_valid "slot_valid fell before slot_done";
    if can_finish then
      done_q := true;
      slot := slot_answered;
    end;
  case slot_answered:
    -- slot_valid is still high in the cycle of the done pulse, so the slot
    -- waits for it to fall before it can take the next access
    if !slot_valid then
      slot := slot_idle;
    end;
  end;
end;
endruleset;

rule "traffic and resets stop"
  !quiet
==>
begin
  quiet := true;
end;

startstate
begin
  ring_outstanding := false;
  undefine ring_id;
  next_id := 0;
  offer_valid := false;
  undefine offer_id;
  access := access_idle;
  undefine access_id_q;
  aborted := false;
  expired := false;
  engine_ready := false;
  slot := slot_idle;
  done_q := false;
  busy_q := false;
  effect_done := false;
  quiet := false;
end;

invariant "slot busy only while hb_ring_access holds an access"
  slot = slot_committed -> access = access_slot;

invariant "done pulse only for an access in the slot"
  done_q -> access = access_slot;

invariant "outstanding access is known to the core or the handshake"
  ring_outstanding -> (offer_valid | (access != access_idle & !aborted & access_id_q = ring_id));

-- with resets and new accesses stopped, every access is answered and both
-- sides return to idle, through the busy answer if the slot never commits
liveness "every access ends"
  quiet & !ring_outstanding & access = access_idle & slot = slot_idle;
