"""Setup and hold of the flat timing runs, one summary file per mode and corner."""

import sys

failures = 0
if len(sys.argv) < 2:
    sys.exit("check_flat_timing: no summaries given")
print(f"{'mode':6} {'corner':8} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} {'hold TNS':>9}")
for path in sys.argv[1:]:
    figures = dict(line.split(maxsplit=1) for line in open(path) if line.strip())
    values = {key: float(figures[key]) for key in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")}
    verdict = "ok"
    if values["setup_wns_ps"] < 0 or values["hold_wns_ps"] < 0:
        verdict = "FAIL"
        failures += 1
    print(f"{figures['mode'].strip():6} {figures['corner'].strip():8} {values['setup_wns_ps']:10.1f} "
          f"{values['setup_tns_ps']:10.1f} {values['hold_wns_ps']:9.1f} {values['hold_tns_ps']:9.1f}  {verdict}")
if failures:
    sys.exit(f"check_flat_timing: {failures} runs with negative slack")
