# Speed grade: the core clock's functional period in ps, the one setting that both levels'
# constraints read, and through them the layout flow, the ECO and the project's own timing
# scripts. lite_clk is clk divided by two outside the block, so its period is twice this one.
# design.json and designs/*.json repeat the period in ns for the bench, and 'make period-check'
# compares them with this file.
set clk_period 909
