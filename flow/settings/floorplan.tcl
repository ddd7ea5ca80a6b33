# outline
set utilization 0.53
set aspect_ratio 1.4
set core_margin 2.16

