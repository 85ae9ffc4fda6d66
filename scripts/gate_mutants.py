# Writes the mutants of the 2.1 clock-gate enables as tests/mutants/power_*.patch
# usage, from the project's root: python3 scripts/gate_mutants.py tests/mutants

import os
import subprocess
import sys
import tempfile

# name: file, text, mutated text, what it breaks
MUTANTS = {
 'power_data_closed': ('rtl/hsync_swap.sv',
   "  assign data_enable = advance & (turn_end | plan_wb_word | plan_wb_state\n                                  | ((front == FRONT_CONSUME) & beat_valid));",
   "  assign data_enable = 1'b0;",
   'the write-data gate never opens'),
 'power_data_no_turn_end': ('rtl/hsync_swap.sv',
   "  assign data_enable = advance & (turn_end | plan_wb_word | plan_wb_state",
   "  assign data_enable = advance & (plan_wb_word | plan_wb_state",
   "the write-data gate misses the turn's last beat, so the state row is not taken"),
 'power_data_no_state': ('rtl/hsync_swap.sv',
   "  assign data_enable = advance & (turn_end | plan_wb_word | plan_wb_state",
   "  assign data_enable = advance & (turn_end | plan_wb_word",
   'the write-data gate misses the cycle before the averages and lock state are written'),
 'power_data_no_word': ('rtl/hsync_swap.sv',
   "  assign data_enable = advance & (turn_end | plan_wb_word | plan_wb_state",
   "  assign data_enable = advance & (turn_end | plan_wb_state",
   'the write-data gate misses the history words of a write-back'),
 'power_data_no_config': ('rtl/hsync_swap.sv',
   "                                  | ((front == FRONT_CONSUME) & beat_valid));",
   "                                  );",
   "the write-data gate misses a configuration packet's beats"),
 'power_context_closed': ('rtl/hsync_swap.sv',
   "  assign context_enable = advance\n                        & ((load_active & (load_step >= LOAD_INCOMING) & (load_step <= LOAD_CHANGE + 4'd1))\n                           | (wb_phase == WB_FINAL));",
   "  assign context_enable = 1'b0;",
   'the context gate never opens'),
 'power_context_no_final': ('rtl/hsync_swap.sv',
   "                           | (wb_phase == WB_FINAL));",
   "                           );",
   'the context gate misses write-back phase 8, so the outgoing register keeps the state before'),
 'power_context_short': ('rtl/hsync_swap.sv',
   "(load_step <= LOAD_CHANGE + 4'd1))",
   "(load_step <= LOAD_CHANGE))",
   "the context gate misses load step 5, the upper half of the next turn's count"),
 'power_context_late': ('rtl/hsync_swap.sv',
   "(load_step >= LOAD_INCOMING) &",
   "(load_step >= LOAD_WORKING) &",
   'the context gate misses load step 2, the incoming register'),
 'power_flags_no_start': ('rtl/hsync_swap.sv',
   "(advance & (((front == FRONT_IDLE) & head_valid) | turn_end",
   "(advance & (turn_end",
   "the flag gate misses a live turn's start"),
 'power_flags_no_turn_end': ('rtl/hsync_swap.sv',
   "(advance & (((front == FRONT_IDLE) & head_valid) | turn_end",
   "(advance & (((front == FRONT_IDLE) & head_valid)",
   'the flag gate misses the end of a turn, so an early end leaves the context flag set'),
 'power_flags_no_decide': ('rtl/hsync_swap.sv',
   "                                    | (front == FRONT_DECIDE) | packet_abort));",
   "                                    | packet_abort));",
   'the flag gate misses the decide state, so a configuration packet changes no flag'),
 'power_flags_no_abort': ('rtl/hsync_swap.sv',
   "                                    | (front == FRONT_DECIDE) | packet_abort));",
   "                                    | (front == FRONT_DECIDE)));",
   'the flag gate misses a turn called off by BIST'),
 'power_flags_no_clear': ('rtl/hsync_swap.sv',
   "  assign flags_enable = bist_clear\n                      | (advance",
   "  assign flags_enable = (advance",
   'the flag gate misses the BIST grant, so entering BIST clears no flag'),
 'power_bus_closed': ('rtl/hsync_bist.sv',
   "  assign bus_enable = bist_en | request;",
   "  assign bus_enable = 1'b0;",
   'the BIST bus gate never opens'),
 'power_bus_no_request': ('rtl/hsync_bist.sv',
   "  assign bus_enable = bist_en | request;",
   "  assign bus_enable = bist_en;",
   "the BIST bus gate misses the grant's last cycle"),
 'power_output_closed': ('rtl/hsync_bist.sv',
   "    .enable      (output_load),",
   "    .enable      (1'b0),",
   'the BIST read-data gate never opens'),
}


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    with tempfile.TemporaryDirectory() as scratch:
        for name, (path, old, new, what) in MUTANTS.items():
            text = open(path).read()
            if text.count(old) != 1:
                sys.exit(f"gate_mutants: {name}: the text to mutate occurs {text.count(old)} times in {path}")
            line = text[:text.index(old)].count('\n') + 1
            before = os.path.join(scratch, 'before')
            after = os.path.join(scratch, 'after')
            open(before, 'w').write(text)
            open(after, 'w').write(text.replace(old, new))
            diff = subprocess.run(['diff', '-u', '--label', f'a/{path}', '--label', f'b/{path}', before, after],
                                  capture_output=True, text=True).stdout
            head = f"Mutant of a 2.1 clock gate (written by scripts/gate_mutants.py): {what} ({os.path.basename(path)} line {line}).\n\n"
            open(os.path.join(out, name + '.patch'), 'w').write(head + f"diff -u a/{path} b/{path}\n" + diff)
    print(f"gate_mutants: {len(MUTANTS)} patches in {out}")


if __name__ == '__main__':
    main()
