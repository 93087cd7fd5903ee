run,level,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization,commit
top_01,iquique_cmp,place,-0.446,-0.446,-0.979,0.098,n/a,101967,0.064,uncommitted
top_02,iquique_cmp,place,-1.643,-9.336,-2.881,0.099,n/a,107207,0.062,uncommitted
top_03,iquique_cmp,detail place failed,n/a,n/a,n/a,0.099,n/a,n/a,n/a,uncommitted
part_01,cmp_partition,place,-4.223,-270.040,n/a,0.0985,n/a,753756,0.561,uncommitted
part_02,cmp_partition,place,0.162,0.000,-0.247,0.0994,n/a,749862,0.551,uncommitted
top_04,iquique_cmp,place,-1.589,-8.774,-2.884,0.097,n/a,107309,0.062,uncommitted
top_05,iquique_cmp,place,-2.137,-6.828,-2.738,0.098,n/a,106897,0.062,uncommitted
part_03,cmp_partition,global route,-2.050,-2.188,-0.023,0,n/a,784628,0.576,uncommitted
part_04,cmp_partition,route,0.762,0.000,0.006,0,0,785076,0.577,uncommitted
top_06,iquique_cmp,place,0.973,0.000,-0.018,n/a,n/a,105852,0.061,fa99abe
part_05,cmp_partition,route,0.765,0.000,0.066,0,0,788204,0.579,e71eff1
part_06,cmp_partition,eco,0.730,0.000,0.061,0,0,788204,0.579,f2da0d4
top_09,iquique_cmp,route,n/a,n/a,n/a,0,0,n/a,0.072,18df521
top_11,iquique_cmp,eco,-0.166,n/a,-0.079,0,0,n/a,0.086,57bbea6
top_12,iquique_cmp,eco,0.029,0.000,0.033,0,n/a,154830,n/a,b051c67
top_13,iquique_cmp,cts,0.400,n/a,0.040,n/a,n/a,n/a,n/a,97c7efa
top_14,iquique_cmp,eco,0.073,0.000,0.042,0,n/a,162280,n/a,55b25b8
top_15,iquique_cmp,cts,0.340,n/a,0.060,n/a,n/a,n/a,n/a,a0281a7
sign_01,cmp_partition,signoff,0.624,0.000,0.043,0,0,464726,0.582,5ed6d2d
sign_01,iquique_cmp,signoff,-0.029,-0.029,0.067,0,0,158617,0.587,5ed6d2d
sign_02,cmp_partition,signoff,0.624,0.000,0.043,0,0,464798,0.582,f31173e
sign_02,iquique_cmp,signoff,0.007,0.000,0.032,0,0,158720,0.587,f31173e
part_07,cmp_partition,eco,0.644,0.000,0.043,0,n/a,n/a,n/a,7847e81
top_16,iquique_cmp,eco,0.121,0.000,0.066,0,n/a,n/a,n/a,10c29cb
sign_03,cmp_partition,signoff,0.644,0.000,0.043,0,0,465700,0.583,7847e81
sign_03,iquique_cmp,signoff,-0.107,-0.287,0.066,0,0,158455,0.587,7847e81
top_17,iquique_cmp,eco,0.161,0.000,0.066,0,0,n/a,n/a,0326b93
part_08,cmp_partition,eco,0.593,0.000,0.042,0,0,n/a,n/a,0326b93
sign_04,cmp_partition,signoff,0.644,0.000,0.043,0,0,465700,n/a,6617357
sign_04,iquique_cmp,signoff,0.010,0.000,0.066,0,0,158660,n/a,6617357
sign_05,cmp_partition,signoff,0.593,0.000,0.042,0,0,469467,n/a,0ddfda9
sign_05,iquique_cmp,signoff,0.071,0.000,0.048,0,0,163987,n/a,0ddfda9
feco_01,iquique_cmp,functional eco signoff,0.010,0.000,0.054,0,0,170866,n/a,df4976d
feco_01m,iquique_cmp,functional eco signoff (two more rounds),0.056,0.000,0.055,0,0,170886,n/a,df4976d
sign_06,iquique_cmp,functional eco signoff and release (clean run),0.056,0.000,0.055,0,0,170886,n/a,3886d20
part_09,cmp_partition,eco (port budgets 3.3/11.2 ns),0.631,0.000,0.045,0,n/a,n/a,n/a,baf9739
pdn_02,cmp_partition,eco (Metal5 grid),0.147,0.000,n/a,0,0,n/a,n/a,cf1987a
spares_01,cmp_partition,signoff without function and project groups,0.686,0.000,0.050,0,0,475171,0.590,0d59370
spares_02,iquique_cmp,global route (from sign_06's floorplan),0.320,n/a,0.050,n/a,n/a,n/a,n/a,0d59370
top_18c,iquique_cmp,global route (port modules; stops on overflow),-0.416,-0.800,0.100,1,n/a,n/a,n/a,c876d0f
top_19c,iquique_cmp,global route (registered rate compares; ties beside loads; Metal5 clock balance),0.300,n/a,0.230,0,n/a,n/a,n/a,418f42c
sign_07,cmp_partition,signoff and release (clean run),0.707,0.000,0.043,0,0,472042,0.587,77d75fd
sign_07,iquique_cmp,eco round 1 (run stopped),-1.664,n/a,-0.971,n/a,n/a,n/a,n/a,77d75fd
top_20,iquique_cmp,eco round 3 and sign-off timing items (dev; platform clock balance),0.079,0.000,0.032,0,0,n/a,n/a,3befd58
part_10,cmp_partition,eco and sign-off slack/clocks/routing/placement items (dev; mended sources),0.614,0.000,0.057,0,n/a,469230,n/a,119c6d1
top_21,iquique_cmp,eco round 3 and sign-off slack/clocks/electrical items (dev; electrical fanout 9 on a trunk root),0.052,0.000,0.040,0,n/a,n/a,n/a,119c6d1
top_21b,iquique_cmp,eco round 3 and sign-off slack/clocks/electrical items (dev; clock trunk root at most 8 branches),0.122,0.000,0.030,0,n/a,n/a,n/a,b82ab37
sign_08,cmp_partition,sign-off and release (SIGNOFF PASS; clean clone of 816ca23),0.626,0.000,0.067,0,0,468206,0.585,816ca23
sign_08,iquique_cmp,sign-off and release (SIGNOFF PASS; top flow of 3ee5152 in the same build folder),0.097,0.000,0.035,0,0,242859,0.594,bd18a44
sign_09,cmp_partition,sign-off and release (SIGNOFF PASS; layout of sign_08 kept by its stamps),0.626,0.000,0.067,0,0,468206,0.585,4982e08
sign_09,iquique_cmp,sign-off and release (SIGNOFF PASS; top ECO of 4982e08 on sign_08's routed top),0.088,0.000,0.033,0,0,243050,0.594,4982e08
