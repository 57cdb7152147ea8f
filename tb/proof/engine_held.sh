set -e

# The copy must differ from the RTL in exactly these two lines, so that an RTL edit that moves
# either one stops the proof in place of proving a copy with no fault.
sed -e 's/^module hawfinch_engine$/module hawfinch_engine_held/' \
    -e 's/for (int stage = 1; stage <= 6; stage++) begin$/for (int stage = 2; stage <= 6; stage++) begin/' \
    hawfinch_engine.sv > hawfinch_engine_held.sv
test "$(diff hawfinch_engine.sv hawfinch_engine_held.sv | grep -c '^>')" -eq 2
