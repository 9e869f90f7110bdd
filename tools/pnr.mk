PNR_RUN = laypnr -exit -no_init -no_splash
