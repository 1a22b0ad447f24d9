#!/bin/sh
set -e
out=$1
variant=${2:-mutant}
[ -n "$out" ] || { echo "usage: align_second.sh OUT_DIR [broken]"; exit 2; }
mkdir -p "$out"

# ONE CLOCK
# scan_en reaches only the test enables of clock gates, and is held low as in functional operation.
for file in sata_link link_scrambler link_crc32; do
  python3 formal/ungate.py rtl/$file.sv "$out/$file.sv"
done
sed -i -e 's/^  input  logic        scan_en,$/  input  logic        scan_en_pin,/' \
       -e 's/^  \/\/ PRIMITIVES$/  logic scan_en;\n  assign scan_en = 1'"'"'b0;\n\n  \/\/ PRIMITIVES/' "$out/sata_link.sv"
grep -q "assign scan_en = 1'b0;" "$out/sata_link.sv" || { echo "align_second: scan_en not tied low"; exit 1; }

# MUTATED COPY
# The mutant inverts the next value of align_second_q outside reset. The broken variant never
# toggles it, which splits ALIGN pairs, so its proof must fail.
# The copy's register is renamed align_flip_q and compared with the original through align_flip_q
# XOR tx_phase_q, because the two agree only in cycles where tx_select is high. For the same reason
# tx_align and the dword it selects are renamed, so that they are not compared in the other cycles,
# where nothing reads them.
if [ "$variant" = broken ]; then
  next='align_second_q <= align_second_q;'
else
  next='align_second_q <= (tx_select \&\& tx_align) ? align_second_q : !align_second_q;'
fi
sed -e 's/^module sata_link #(/module sata_link_mutant #(/' \
    -e '/^        align_second_q <= !align_second_q;$/d' \
    -e "s/^      tx_phase_q <= !tx_phase_q;\$/      tx_phase_q <= !tx_phase_q;\n      $next/" \
    -e 's/\balign_second_q\b/align_flip_q/g' \
    -e 's/\btx_align\b/tx_align_flip/g' \
    -e 's/\btx_dword\b/tx_dword_flip/g' \
    -e 's/\btx_dword_k\b/tx_dword_k_flip/g' \
    -e 's/^  logic        tx_align_flip;$/  logic        tx_align_flip;\n  (* keep *) logic align_second_q;\n  assign align_second_q = align_flip_q ^ tx_phase_q;/' \
    "$out/sata_link.sv" > "$out/sata_link_mutant.sv"

for pattern in 'module sata_link_mutant' 'assign align_second_q = align_flip_q ^ tx_phase_q' 'align_flip_q <= (tx_select\|align_flip_q <= align_flip_q;'; do
  grep -q "$pattern" "$out/sata_link_mutant.sv" || { echo "align_second: edit not applied: $pattern"; exit 1; }
done
if grep -q 'align_flip_q <= !align_flip_q;' "$out/sata_link_mutant.sv"; then
  echo "align_second: the original toggle is still in the copy"; exit 1
fi

# PROOF
# Signals are paired by name and proven equal by induction, each assuming all pairs equal in the
# cycles before. The outputs are among the pairs. Only "0 are unproven" in the log passes.
parts="$out/link_scrambler.sv $out/link_crc32.sv rtl/sync_2ff.sv"
cat > "$out/proof.ys" <<YOSYS
read_slang $out/sata_link.sv $parts --top sata_link
hierarchy -top sata_link
proc
memory
chformal -remove
delete t:\$print
flatten
opt_clean
rename sata_link gold
design -stash gold

read_slang $out/sata_link_mutant.sv $parts --top sata_link_mutant
hierarchy -top sata_link_mutant
proc
memory
chformal -remove
delete t:\$print
flatten
opt_clean
rename sata_link_mutant gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 4
equiv_induct -seq 4
equiv_status
YOSYS
timeout 600 yosys -q -l "$out/proof.log" "$out/proof.ys" > /dev/null 2>&1 || true
grep -E 'Found [0-9]+ \$equiv cells|are proven and|Found a total of [0-9]+ unproven' "$out/proof.log" | tail -3
grep -q " are proven and 0 are unproven" "$out/proof.log"
