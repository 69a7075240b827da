-- Biberach-NHT table command handshake between cfg_clk and core_clk

const
  CORE_RESET_MIN: 7;
  CFG_RESET_MIN: 3;

type
  CoreState: enum { CORE_IDLE, CORE_WAITING, CORE_EXECUTED };
  Response: enum { OKAY, SLVERR };
  Command: 0..1;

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
  bvalid: boolean;
  bresp: Response;

  -- core domain
  cmd_seen: boolean;
  done_toggle: boolean;
  core_state: CoreState;

  -- Ghost state: the command the AXI side has open, the command its payload
  -- registers hold, the command the core copied, and what happened to it.
  open: boolean;
  open_command: Command;
  payload_command: Command;
  core_command: Command;
  executed: boolean;
  core_reset_while_open: boolean;

-- cfg domain edge

procedure CfgEdge(offer: boolean; bready: boolean; core_reset_seen: boolean; done_seen: boolean);
var
  response_waiting: boolean;
begin
  if cfg_reset then
    cmd_toggle := false;
    cfg_pending := false;
    bvalid := false;
    undefine bresp;
    undefine payload_command;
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
      open := false;
      undefine open_command;
    elsif done_seen = cmd_toggle then
      assert open "OKAY without a command";
      assert executed "OKAY for a command that never ran";
      cfg_pending := false;
      bvalid := true;
      bresp := OKAY;
      open := false;
      undefine open_command;
    end;

  -- COMMAND write accepted
  elsif offer & !response_waiting & !core_reset_seen then
    assert !cfg_reset & !core_reset "command accepted during a reset";
    cmd_toggle := !cmd_toggle;
    cfg_pending := true;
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
    return;
  end;

  -- reserved slot
  if core_state = CORE_WAITING & execute then
    assert open "command executed after it was dropped";
    assert core_command = open_command "command executed twice";
    assert !executed "command executed twice";
    executed := true;
    core_state := CORE_EXECUTED;
  elsif core_state = CORE_EXECUTED & finish then
    done_toggle := cmd_seen;
    core_state := CORE_IDLE;
    undefine core_command;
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
    bvalid := response;
    if response then
      bresp := OKAY;
    else
      undefine bresp;
    end;
    cmd_seen := seen;
    done_toggle := done;
    core_state := state;
    undefine core_command;
    open := false;
    undefine open_command;
    undefine payload_command;
    executed := false;
    core_reset_while_open := false;
  end;
end;

-- one core_clk edge, and a cfg_clk edge every second one

ruleset offer: boolean; bready: boolean; execute: boolean; finish: boolean;
        core_reset_next: boolean; cfg_reset_next: boolean do
  rule "edge"
    (core_reset_next | !core_reset | core_reset_cycles = CORE_RESET_MIN) &
    (phase = 1 | cfg_reset_next = cfg_reset) &
    (cfg_reset_next | !cfg_reset | cfg_reset_cycles = CFG_RESET_MIN | phase = 0) &
    (phase = 1 | (!offer & !bready))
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
  bvalid & bresp = OKAY;

cover "command ended with SLVERR after it ran"
  bvalid & bresp = SLVERR & executed;

cover "command ended with SLVERR before it ran"
  bvalid & bresp = SLVERR & !executed;
