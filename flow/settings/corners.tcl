# timing corners after placement, slow first
set corners {SS FF}
