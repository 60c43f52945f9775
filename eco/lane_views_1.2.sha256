# the lane's views of release 1.2, written by make LEVEL=bpa_top_eco lane-digests
gds-dates-masked:d6b9210b118cffd99bec565b0105ebcc644e0ce9600fa7cbac4bcf62a3d16945  bpa_lane.gds
689f36515cf7857a9001e8003558f0433bf29ca595d83b1fe1ee6c1d3cc1d12b  bpa_lane.lef
845fb93f655e0e12b95a30d1132c1958c1597c570702f146ea6501bb86e85fc3  bpa_lane.v
5f7dadf7feac74020cf02b57ef78504bdb5eb0e4c7439e203643ed71a328f9b8  bpa_lane_ff_n40C_1v95.lib
e8e604a8f38c1836d513f314681ee1bc57e413d516ad4d655f3ff43af743e806  bpa_lane_ff_n40C_1v95.model.sdc
767f2f321782d9ba1bf6f75fd57018f3c642686ddbdcd0733f8713005cd3fb44  bpa_lane_ff_n40C_1v95.spef
32f23b965ccd8f4d2f34698d9bf41f59a6a2ed5b8b1fd45aef647f6d472c4049  bpa_lane_func_ff_n40C_1v95.sdc
dc8156be6eae62c1a0ed5f3fdefd084625e8e8b63c36e60cbcad43e8c5ad085d  bpa_lane_func_ss_100C_1v60.sdc
084c2fb1a87a15657409b97c30ad64ef082652fd921554cb80721e3da948699a  bpa_lane_func_tt_025C_1v80.sdc
4fcc880752e9cb242cad40bd8f6f9a8b46f005a0f40a4d62a20d67ffcbad4009  bpa_lane_shift_ff_n40C_1v95.sdc
fdfba7d8ba440b627cbf8ef52702ede786c34c16efae8058f4fa0666fc3d52dd  bpa_lane_shift_ss_100C_1v60.sdc
9afb3dfb06bfac0f4804d84ab2a30ffb3c567c1d1560147230535c6375267422  bpa_lane_shift_tt_025C_1v80.sdc
020162360b9a75bcab9b035a4a683e79eec6529786d257335822687a979dd4b6  bpa_lane_ss_100C_1v60.abstract.lef
b2479b46a29f113a406c824f655ccbdd90d175c36a7a2b83f568c13d0862079b  bpa_lane_ss_100C_1v60.lib
e8e604a8f38c1836d513f314681ee1bc57e413d516ad4d655f3ff43af743e806  bpa_lane_ss_100C_1v60.model.sdc
98d6cbd3cf23d88871225aa9e1881d1a61bda95105bbc4bea3f3d5d31c49da1d  bpa_lane_ss_100C_1v60.spef
e8fc51bd87a755c0b9fdce661cf0d934de32b98452f60572d8bbc36e45eb9068  bpa_lane_tt_025C_1v80.lib
e8e604a8f38c1836d513f314681ee1bc57e413d516ad4d655f3ff43af743e806  bpa_lane_tt_025C_1v80.model.sdc
3f04e8c1c83946452429f5c2f716e3af4700249177fb03c68aa38396950182de  bpa_lane_tt_025C_1v80.spef
