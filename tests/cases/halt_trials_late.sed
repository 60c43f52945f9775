s/localparam int TRIAL_FIRST_STEP = 2;/localparam int TRIAL_FIRST_STEP = 30;/
