#!/bin/bash
# RTL against the frozen RTL
set -euo pipefail

frozen=${FREEZE_COMMIT:-9905b2f}
rtl=${FREEZE_RTL:-rtl}
work=${FREEZE_WORK:-build/freeze-equiv}
rm -rf "$work"
mkdir -p "$work"

# Model each clock gate as its free clock and keep its enables, so that they are compared too
cat > "$work/clock_gate.sv" <<'MODEL'
module tpe_clock_gate (input logic clk, (* keep *) input logic enable, (* keep *) input logic test_enable, output logic gated_clk);
    assign gated_clk = clk;
endmodule
MODEL

# Find the modules that changed since the freeze
changed=()
for file in $(git ls-tree --name-only "$frozen" rtl/); do
    name=$(basename "$file")
    if [ ! -f "$rtl/$name" ]; then
        echo "FAIL freeze: $name of $frozen is missing"
        exit 1
    fi
    git show "$frozen:$file" > "$work/frozen_$name"
    if ! cmp -s "$work/frozen_$name" "$rtl/$name"; then
        changed+=("$name")
    fi
done
for file in "$rtl"/*.sv; do
    if ! git cat-file -e "$frozen:rtl/$(basename "$file")" 2>/dev/null; then
        echo "FAIL freeze: $(basename "$file") is new since $frozen"
        exit 1
    fi
done
echo "Freeze: ${#changed[@]} of the RTL files changed since $frozen: ${changed[*]:-none}"

# Leave out the modules that a functional ECO's patch changes, named in FREEZE_PATCHED
patched=" ${FREEZE_PATCHED:-} "
proved=()
for name in "${changed[@]}"; do
    if [[ "$patched" == *" ${name%.sv} "* ]]; then
        echo "Freeze: ${name%.sv} is changed by the patch and not compared"
    else
        proved+=("$name")
    fi
done
changed=("${proved[@]}")

# Prove each changed module equal to its frozen version
for name in "${changed[@]}"; do
    module=${name%.sv}
    if grep -v '^ *//' "$rtl/$name" | grep -E '^\s*tpe_[a-z_]+\s+(#\(|u_)' | grep -qv tpe_clock_gate; then
        echo "FAIL freeze: $module holds modules other than clock gates, which this check does not model"
        exit 1
    fi
    cat > "$work/$module.ys" <<SCRIPT
read_slang $rtl/$name $work/clock_gate.sv --top $module
hierarchy -top $module
proc; flatten; opt_clean
rename $module current
design -stash current
read_slang $work/frozen_$name $work/clock_gate.sv --top $module
hierarchy -top $module
proc; flatten; opt_clean
rename $module frozen
design -stash frozen
design -copy-from current -as current current
design -copy-from frozen -as frozen frozen
equiv_make frozen current equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct
equiv_status -assert
SCRIPT
    echo "Freeze: proving $module equal to $frozen's"
    if timeout 1800 yosys -q -l "$work/$module.log" "$work/$module.ys" > /dev/null 2>&1; then
        echo "PASS freeze: $module, $(grep -m1 'Of those cells' "$work/$module.log" | sed 's/^ *//')"
    else
        echo "FAIL freeze: $module differs from $frozen's or the proof did not finish ($work/$module.log)"
        grep -A2 'unproven \$equiv' "$work/$module.log" | head -5 || true
        exit 1
    fi
done
echo "FREEZE PASS"
