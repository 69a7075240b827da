-- Biberach-NHT table command handshake between cfg_clk and core_clk

const
  CORE_RESET_MIN: 7;
  CFG_RESET_MIN: 3;

type
  CoreState: enum { CORE_IDLE, CORE_WAITING, CORE_EXECUTED };
  Response: enum { OKAY, SLVERR };
  Command: 0..1;
  Operation: enum { ROW_WRITE, ENTRY_READ };
  WriteOffer: enum { NO_WRITE, COMMAND_ROW_WRITE, COMMAND_ENTRY_READ, INJECT_ARM, INJECT_DISARM };
  ResponseKind: enum { OTHER_RESPONSE, COMMAND_RESPONSE };

var
  -- clocks and resets
  phase: 0..1;
  core_reset: boolean;
  core_reset_cycles: 0..CORE_RESET_MIN;
  cfg_reset: boolean;
  cfg_reset_cycles: 0..CFG_RESET_MIN;

  -- cfg domain
  cmd_toggle: boolean;
  cfg_pending: boolean;
  pending_operation: Operation;
  bvalid: boolean;
  bresp: Response;

  -- the enables of INJECT, all set or all clear
  inject_armed: boolean;

  -- core domain
  cmd_seen: boolean;
  done_toggle: boolean;
  core_state: CoreState;
  core_inject: boolean;

  -- Ghost state: the command the AXI side has open, the command its payload
  -- registers hold, the command the core copied, and what happened to it.
  open: boolean;
  open_command: Command;
  payload_command: Command;
  core_command: Command;
  executed: boolean;
  core_reset_while_open: boolean;

  -- Ghost state of injection: INJECT as it was when the command was accepted, and
  -- what the B response on the channel answers.
  inject_at_accept: boolean;
  response_kind: ResponseKind;
  response_operation: Operation;

-- cfg domain edge

procedure CfgEdge(offer: WriteOffer; bready: boolean; core_reset_seen: boolean; done_seen: boolean);
var
  response_waiting: boolean;
begin
  if cfg_reset then
    cmd_toggle := false;
    cfg_pending := false;
    undefine pending_operation;
    bvalid := false;
    undefine bresp;
    undefine payload_command;
    inject_armed := false;
    undefine inject_at_accept;
    undefine response_kind;
    undefine response_operation;
    return;
  end;

  -- messages
  if !core_reset_seen & !cfg_pending then
    assert done_seen = cmd_toggle "done toggle changed with no command pending";
  end;

  -- B channel
  response_waiting := bvalid;
  if bvalid & bready then
    bvalid := false;
    undefine bresp;
    undefine response_kind;
    undefine response_operation;
  end;

  -- pending command ends
  if cfg_pending then
    -- Test core reset before done. The reset rule in the core makes done_toggle
    -- equal cmd_toggle, which looks like a finished command.
    if core_reset_seen then
      assert open "SLVERR without a command";
      assert core_reset_while_open "SLVERR without a core reset";
      cfg_pending := false;
      bvalid := true;
      bresp := SLVERR;
      response_kind := COMMAND_RESPONSE;
      response_operation := pending_operation;
      undefine pending_operation;
      open := false;
      undefine open_command;
    elsif done_seen = cmd_toggle then
      assert open "OKAY without a command";
      assert executed "OKAY for a command that never ran";
      cfg_pending := false;
      bvalid := true;
      bresp := OKAY;
      response_kind := COMMAND_RESPONSE;
      response_operation := pending_operation;

      -- one-shot injection
      if pending_operation = ROW_WRITE then
        inject_armed := false;
      end;
      undefine pending_operation;
      open := false;
      undefine open_command;
    end;

  -- INJECT write accepted
  elsif (offer = INJECT_ARM | offer = INJECT_DISARM) & !response_waiting & !core_reset_seen then
    inject_armed := offer = INJECT_ARM;
    bvalid := true;
    bresp := OKAY;
    response_kind := OTHER_RESPONSE;

  -- COMMAND write accepted
  elsif (offer = COMMAND_ROW_WRITE | offer = COMMAND_ENTRY_READ) & !response_waiting & !core_reset_seen then
    assert !cfg_reset & !core_reset "command accepted during a reset";
    cmd_toggle := !cmd_toggle;
    cfg_pending := true;
    if offer = COMMAND_ROW_WRITE then
      pending_operation := ROW_WRITE;
    else
      pending_operation := ENTRY_READ;
    end;
    inject_at_accept := inject_armed;
    if isundefined(payload_command) then
      payload_command := 0;
    else
      payload_command := 1 - payload_command;
    end;
    open := true;
    open_command := payload_command;
    executed := false;
    core_reset_while_open := false;
  end;
end;

-- core domain edge

procedure CoreEdge(execute: boolean; finish: boolean; cfg_reset_seen: boolean; toggle_seen: boolean);
begin
  if core_reset | cfg_reset_seen then
    cmd_seen := toggle_seen;
    done_toggle := toggle_seen;
    core_state := CORE_IDLE;
    undefine core_command;
    undefine core_inject;
    return;
  end;

  -- messages
  if toggle_seen != cmd_seen then
    assert core_state = CORE_IDLE "command toggle changed while a command is pending";
    assert open "command started that was never issued";
    assert payload_command = open_command "command started with a stale payload";
    cmd_seen := toggle_seen;
    core_state := CORE_WAITING;
    core_command := payload_command;
    core_inject := inject_armed;
    return;
  end;

  -- reserved slot
  if core_state = CORE_WAITING & execute then
    assert open "command executed after it was dropped";
    assert core_command = open_command "command executed twice";
    assert !executed "command executed twice";
    assert core_inject = inject_at_accept "command run with INJECT other than at its accept";
    executed := true;
    core_state := CORE_EXECUTED;
  elsif core_state = CORE_EXECUTED & finish then
    done_toggle := cmd_seen;
    core_state := CORE_IDLE;
    undefine core_command;
    undefine core_inject;
  end;
end;

-- power-up with both resets asserted

ruleset toggle: boolean; seen: boolean; done: boolean; state: CoreState; pending: boolean; response: boolean do
  startstate "power up"
  begin
    phase := 0;
    core_reset := true;
    core_reset_cycles := 0;
    cfg_reset := true;
    cfg_reset_cycles := 0;
    cmd_toggle := toggle;
    cfg_pending := pending;
    undefine pending_operation;
    bvalid := response;
    if response then
      bresp := OKAY;
      response_kind := OTHER_RESPONSE;
    else
      undefine bresp;
      undefine response_kind;
    end;
    inject_armed := false;
    cmd_seen := seen;
    done_toggle := done;
    core_state := state;
    undefine core_command;
    undefine core_inject;
    open := false;
    undefine open_command;
    undefine payload_command;
    executed := false;
    core_reset_while_open := false;
    undefine inject_at_accept;
    undefine response_operation;
  end;
end;

-- one core_clk edge, and a cfg_clk edge every second one

ruleset offer: WriteOffer; bready: boolean; execute: boolean; finish: boolean;
        core_reset_next: boolean; cfg_reset_next: boolean do
  rule "edge"
    (core_reset_next | !core_reset | core_reset_cycles = CORE_RESET_MIN) &
    (phase = 1 | cfg_reset_next = cfg_reset) &
    (cfg_reset_next | !cfg_reset | cfg_reset_cycles = CFG_RESET_MIN | phase = 0) &
    (phase = 1 | (offer = NO_WRITE & !bready))
  ==>
  var
    core_reset_seen: boolean;
    done_seen: boolean;
    cfg_reset_seen: boolean;
    toggle_seen: boolean;
  begin
    -- both domains sample the other's registers before the edge
    core_reset_seen := core_reset;
    done_seen := done_toggle;
    cfg_reset_seen := cfg_reset;
    toggle_seen := cmd_toggle;

    if cfg_reset_seen then
      open := false;
      undefine open_command;
    end;
    if core_reset_seen & open then
      core_reset_while_open := true;
    end;

    CoreEdge(execute, finish, cfg_reset_seen, toggle_seen);
    if phase = 1 then
      CfgEdge(offer, bready, core_reset_seen, done_seen);
    end;

    -- synchronized resets
    if core_reset_next then
      if !core_reset then
        core_reset_cycles := 0;
      end;
      if core_reset_cycles < CORE_RESET_MIN then
        core_reset_cycles := core_reset_cycles + 1;
      end;
    else
      core_reset_cycles := 0;
    end;
    core_reset := core_reset_next;

    if phase = 1 then
      if cfg_reset_next then
        if !cfg_reset then
          cfg_reset_cycles := 0;
        end;
        if cfg_reset_cycles < CFG_RESET_MIN then
          cfg_reset_cycles := cfg_reset_cycles + 1;
        end;
      else
        cfg_reset_cycles := 0;
      end;
      cfg_reset := cfg_reset_next;
    end;

    phase := 1 - phase;
  end;
end;

-- properties

invariant "core idle after the AXI side closed its command"
  open | core_state = CORE_IDLE | core_reset | cfg_reset;

liveness "every command ends"
  !cfg_pending & !bvalid;

cover "command completed with OKAY"
  bvalid & response_kind = COMMAND_RESPONSE & bresp = OKAY;

cover "command ended with SLVERR after it ran"
  bvalid & bresp = SLVERR & executed;

cover "command ended with SLVERR before it ran"
  bvalid & bresp = SLVERR & !executed;

-- one-shot injection

invariant "INJECT unchanged while a command is pending"
  !open | inject_armed = inject_at_accept;

invariant "INJECT disarmed by a row write that ended OKAY"
  !(bvalid & response_kind = COMMAND_RESPONSE & bresp = OKAY & response_operation = ROW_WRITE)
  | !inject_armed;

invariant "INJECT unchanged by an entry read"
  !(bvalid & response_kind = COMMAND_RESPONSE & response_operation = ENTRY_READ)
  | inject_armed = inject_at_accept;

invariant "INJECT unchanged by a command that ended SLVERR"
  !(bvalid & response_kind = COMMAND_RESPONSE & bresp = SLVERR)
  | inject_armed = inject_at_accept;

cover "armed row write ended OKAY"
  bvalid & response_kind = COMMAND_RESPONSE & bresp = OKAY & response_operation = ROW_WRITE & inject_at_accept;

cover "armed row write ended SLVERR after it ran"
  bvalid & response_kind = COMMAND_RESPONSE & bresp = SLVERR & response_operation = ROW_WRITE
  & inject_at_accept & executed;

cover "armed entry read ended OKAY"
  bvalid & response_kind = COMMAND_RESPONSE & bresp = OKAY & response_operation = ENTRY_READ & inject_at_accept;
