# Writes the mutants of the 2.2 TREADY term on the call-off as tests/mutants/bist_*.patch
# usage, from the project's root: python3 scripts/bist_mutants.py tests/mutants

import os
import subprocess
import sys
import tempfile

INPUT = 'rtl/hsync_input.sv'
TERM = "!(bist_en && port_count == '0) && !packet_abort;"

# name: what it breaks, then the edits as (file, text, mutated text)
MUTANTS = {
 'bist_term_dropped': ("the call-off term is left out, as in 2.1", [
   (INPUT, TERM, "!(bist_en && port_count == '0);")]),
 'bist_term_enable': ("the term takes bist_en on an untouched packet in place of the call-off", [
   (INPUT, TERM, "!(bist_en && port_count == '0) && !(bist_en && packet_untouched);")]),
 'bist_term_untouched': ("the term takes the untouched packet alone, so no packet takes its first beat", [
   (INPUT, TERM, "!(bist_en && port_count == '0) && !packet_untouched;")]),
 'bist_term_inverted': ("the term is inverted, so TREADY rises only in a call-off", [
   (INPUT, TERM, "!(bist_en && port_count == '0) && packet_abort;")]),
 'bist_term_or': ("the term joins the others by an or", [
   (INPUT, TERM, "!(bist_en && port_count == '0) || !packet_abort;")]),
 'bist_term_start': ("the term takes the packet start in place of the call-off", [
   (INPUT, TERM, "!(bist_en && port_count == '0) && !packet_start;")]),
 'bist_term_late': ("the term takes the call-off a cycle late", [
   (INPUT, "  logic        port_full;\n", "  logic        port_full;\n  logic        abort_late;\n"),
   (INPUT, "      tready     <= 1'b0;\n      port_count <= '0;\n    end else begin\n",
    "      tready     <= 1'b0;\n      port_count <= '0;\n      abort_late <= 1'b0;\n    end else begin\n"
    "      abort_late <= packet_abort;\n"),
   (INPUT, TERM, "!(bist_en && port_count == '0) && !abort_late;")]),
 'bist_term_advance': ("the term takes the call-off only with advance high, which the TREADY input already "
                       "requires", [
   (INPUT, TERM, "!(bist_en && port_count == '0) && !(packet_abort && advance);")]),
}


def file_diff(scratch, path, before, after):
    old = os.path.join(scratch, 'before')
    new = os.path.join(scratch, 'after')
    open(old, 'w').write(before)
    open(new, 'w').write(after)
    diff = subprocess.run(['diff', '-u', '--label', f'a/{path}', '--label', f'b/{path}', old, new],
                          capture_output=True, text=True).stdout
    return f"diff -u a/{path} b/{path}\n" + diff


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    with tempfile.TemporaryDirectory() as scratch:
        for name, (what, edits) in MUTANTS.items():
            texts = {}
            lines = []
            for path, old, new in edits:
                text = texts.setdefault(path, open(path).read())
                if text.count(old) != 1:
                    sys.exit(f"bist_mutants: {name}: the text to mutate occurs {text.count(old)} times in {path}")
                original = open(path).read()
                lines.append(f"{os.path.basename(path)} line {original[:original.index(old)].count(chr(10)) + 1}")
                texts[path] = text.replace(old, new)
            head = (f"Mutant of the 2.2 TREADY term on the call-off (written by scripts/bist_mutants.py): "
                    f"{what} ({', '.join(lines)}).\n\n")
            body = ''.join(file_diff(scratch, path, open(path).read(), text) for path, text in texts.items())
            open(os.path.join(out, name + '.patch'), 'w').write(head + body)
    print(f"bist_mutants: {len(MUTANTS)} patches in {out}")


if __name__ == '__main__':
    main()
