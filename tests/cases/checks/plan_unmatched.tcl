# Skew plan for tests/cases/checks/run.sh whose group names a macro that the
# design does not contain
set skew_plan {
  {
    name srams
    masters {fakeram7_512x64}
    pins {clk}
    slow -85
    fast -50
    reason "every macro input needs 50 ps of hold"
  }
}
